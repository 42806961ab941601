source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold.tcl
source $::env(FLOW_DIR)/finish.tcl
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco_routed_$corner.spef
}
report_timing_summary eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/eco_before_electrical.txt

# each net's cells, with their masters and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# design rules, setup and hold on the extracted wires
remove_fillers
route_layers
global_route -start_incremental
repair_design -match_cell_footprint
repair_setup -repair_tns 100 -max_passes 100
repair_hold 0.03 10
detailed_placement
check_placement -verbose

# every net whose cells changed, moved or came in loses its wires and is routed again
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt

route_with_antennas eco
write_db $::env(OUTPUT)
