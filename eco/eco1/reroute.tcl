source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
set name $::env(NAME)

# The repaired database was read from DEF after the route stage and keeps guides only for the nets
# that repair changed, so every net to route here, a held net released after a pass among them, takes
# its guide from a global route. That routes only the nets without wires and counts the other wires
# as used.
route_layers
list_changed_nets $::env(SIGNATURES) $stage_dir/${name}_released.txt $stage_dir/${name}_changed.txt
global_route -congestion_report_file $stage_dir/${name}_congestion.rpt -verbose
write_guides $stage_dir/${name}.guide

write_def $stage_dir/${name}_unrouted.def
