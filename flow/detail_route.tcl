source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/finish.tcl
read_physical_views
read_db $::env(INPUT)

route_with_antennas route
write_db $::env(OUTPUT)
