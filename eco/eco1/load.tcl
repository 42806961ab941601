source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_def $::env(INPUT)

# The supply rules of the floorplan live in the database and not in DEF, so they are set again for
# the fill and diodes of the routing session and for the cells of later stages.
foreach {net pattern type} {
  VDD ^VDD$ -power
  VSS ^VSS$ -ground
  VDD ^VDD!$ -power
  VDD ^VDDARRAY!$ -power
  VSS ^VSS!$ -ground
  VDD ^vdd$ -power
  VSS ^vss$ -ground
  IOVDD ^iovdd$ -power
  IOVSS ^iovss$ -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $type
}
global_connect

# the signal routing layers are kept in the database too, and the floorplan check reads them
route_layers

# The placement is checked once the held nets are nets again, since the check takes every cell under
# a special wire on Metal1 for a blocked cell (DPL-0010 on 50,460 cells in trial t16).
check_placement -verbose
write_db $::env(OUTPUT)
