source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold.tcl
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(FUNC_SDC)
set remove_buffer_strings 0

# The readout and shift-mode sessions each route the chip again from scratch, and detailed routing
# follows the last of those routes. They took nets that the functional repair had timed short on long
# detours (run clean-4: the xor before iq_correct diff_i[4] from 0.132 to 0.366 pF, +1.863 to
# -1.953 ns), so setup is repaired once more on the routes that detailed routing will follow.
route_layers
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route_final_before

repair_design -match_cell_footprint
repair_setup -setup_margin 0.2 -repair_tns 100 -max_passes 200
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_final_repair.rpt

estimate_parasitics -global_routing
report_timing_summary global_route_final
report_design_area
write_db $::env(OUTPUT)
