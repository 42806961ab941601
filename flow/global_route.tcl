source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(FUNC_SDC)

# Metal2 and Metal3 carry most of the pin access, so the router is told to leave room on them. With
# 0.65 and 0.5 there, overflow swung between 500 and 2,200 after 20 rounds, as routes pushed off the
# banks spilled into the pad ring; these settings reach none in 15.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

# antennas, with the router's incremental passes after each round of diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_timing_summary global_route_antennas
write_db $::env(OUTPUT)
