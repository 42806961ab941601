read_db $::env(DATABASE)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

# corners, pad fillers and bond pads have no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_SPACER COVER} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# the netlist has one port for each bit, so the bench connects them by their escaped names
set ports [open $out_dir/ports.svh w]
set connections {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set name [string map {\\ ""} [$bterm getName]]
  lappend connections "  .\\$name ($name)"
}
puts $ports [join [lsort $connections] ",\n"]
close $ports
puts "netlist: [llength $connections] ports, $out_dir/netlist.v"
