source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
set name $::env(NAME)

# guides of the changed nets, from an incremental global route that sees the 1.0 routes
route_layers
global_route -start_incremental
list_changed_nets $::env(SIGNATURES) $stage_dir/${name}_released.txt $stage_dir/${name}_changed.txt
global_route -end_incremental -congestion_report_file $stage_dir/${name}_congestion.rpt
write_guides $stage_dir/${name}.guide

write_def $stage_dir/${name}_unrouted.def
