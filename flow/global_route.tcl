source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold.tcl
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(FUNC_SDC)

route_layers
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

# Routes around the banks run up to twice their placed length, so design rules and timing are
# repaired again on the routed loads. The resizer routes each net that it changes as it goes, and
# the router follows the cells that legalization moves. Repair inside -start_incremental corrupts
# the router's edge usage (GRT-0229).
repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

estimate_parasitics -global_routing
report_timing_summary global_route_design

repair_setup -repair_tns 100 -max_passes 200
repair_hold 0.05 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt

estimate_parasitics -global_routing
report_timing_summary global_route_func
report_design_area
write_db $::env(OUTPUT)
