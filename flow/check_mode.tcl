source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
apply_constraints $::env(SDC)
check_constraints
check_macros
puts "constraints of [file tail $::env(SDC)] hold on [file tail $::env(INPUT)]"
