source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
read_physical_views

# The held nets are made in a session read from DEF, as the sign-off tool's notes on closing advise,
# since the detailed router crashes on them in a session read from a database.
read_def $stage_dir/$::env(NAME)_unrouted.def
source $stage_dir/$::env(NAME)_held.tcl

if {[route_changed_nets $::env(NAME) $::env(ITERATIONS)]} {
  write_def $stage_dir/$::env(NAME)_routed.def
}
