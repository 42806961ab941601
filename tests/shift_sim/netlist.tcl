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

# write_verilog gathers the bits of a bus into one vector port, which the bench meets with a vector of that name
set names {}
set bits 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  if {![regexp {^([A-Za-z_]\w*)(\[\d+\])?$} $name -> base]} {
    error "port $name is neither a scalar nor a bit of a bus"
  }
  lappend names $base
  incr bits
}
set connections {}
foreach name [lsort -unique $names] {
  lappend connections "  .$name\($name\)"
}
set ports [open $out_dir/ports.svh w]
puts $ports [join $connections ",\n"]
close $ports
puts "netlist: [llength $connections] ports of $bits bits, $out_dir/netlist.v"
