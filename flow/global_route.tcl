source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold.tcl
source $::env(FLOW_DIR)/clock_lead.tcl

# The resizer's buffer removal crashed the router on a routed clock net (run cts-12), so after global
# routing strings of repair buffers stay in place and clock delay is only added.
set remove_buffer_strings 0
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(FUNC_SDC)

route_layers
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

# The bank and capture branches are set again on routed lengths, which follow the extraction within
# 0.05 ns. The resizer places a buffer through the legalizer, which divides by zero until it has
# legalized once in the session (run clean-4), so a legalization that moves nothing comes first.
global_route -start_incremental
detailed_placement
global_route -end_incremental
trim_bank_clocks 0.4 0 {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} 0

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

# Extraction and the shift-mode hold sessions that follow take up to 0.4 ns from these paths (run
# clean-3), so the repair works to that margin.
repair_setup -setup_margin 0.3 -repair_tns 100 -max_passes 200
repair_hold 0.05 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt

estimate_parasitics -global_routing
report_timing_summary global_route_func
report_design_area
write_db $::env(OUTPUT)
