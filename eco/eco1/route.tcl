source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)

route_changed_nets $::env(SIGNATURES) $::env(NAME)
write_db $::env(OUTPUT)
