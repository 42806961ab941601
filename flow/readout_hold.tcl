source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/rc.tcl
set stage_dir $::env(STAGE_DIR)

# Hold into the readout port registers, which run on the divided clock, is set here in a session
# with one corner alone, as the sign-off times it, once for each corner. With both corners loaded
# the divided clock takes the other corner's latency up to its divider, so repair there pads these
# paths for misses that do not exist and misses those that do (runs cts-10 and signoff-2).
set corner $::env(CORNER)
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
apply_wire_rc $corner
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc port_register_pins {} {
  set pins {}
  foreach cell [all_registers -clock clk_rd_port -cells] {
    foreach name {D SCD RESET_B} {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  return $pins
}

proc worst_hold {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
}

# a delay cell ahead of each pin short of 0.1 ns, in rounds until none is short
set pins [port_register_pins]
puts [format "%d port register pins, worst hold %.3f ns" [llength $pins] [worst_hold $pins]]
set added 0
for {set round 0} {$round < 16} {incr round} {
  set nets [dict create]
  foreach pin $pins {
    if {[get_property $pin slack_min] < 0.1} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  if {[dict size $nets] == 0} break
  dict for {net loads} $nets {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $loads \
      -buffer_name readout_hold_${corner}_$added -net_name readout_hold_${corner}_$added
    incr added
  }
  estimate_parasitics -placement
}
puts [format "delay cells added at the %s corner: %d, worst hold %.3f ns, worst setup %.3f ns" $corner $added \
  [worst_hold $pins] [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]]
if {[worst_hold $pins] < 0.1} {
  error "readout port registers still short of hold"
}
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)
