source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/regions.tcl
read_physical_views
read_db $::env(INPUT)
apply_constraints $::env(FUNC_SDC)
check_constraints
check_macros

# one tie cell per load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [get_lib_cells */[lindex [split $tie /] 0]]
  set library [get_name [get_property [lindex $lib_cell 0] library]]
  repair_tie_fanout -separation 5 $library/$tie
}

# The readout is fenced while the placer spreads the rest, then set free, so that the buffers of
# repair and of the clock tree, which join no group, are legalized beside their nets.
set fences [concat [fence_readout 0.58] [fence_channels]]
global_placement -timing_driven -density 0.60 -skip_io
remove_fences $fences

estimate_parasitics -placement
report_timing_summary global
write_db $::env(OUTPUT)
