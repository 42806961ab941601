source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/finish.tcl
read_physical_views
read_db $::env(INPUT)

# Extraction rewrites the router's patches at off-grid pins as diagonal wires, which the router then
# refuses (DRT-1010), so the repair session reads the database written here before extraction.
separate_net_names
write_db $::env(OUTPUT)
extract_corners eco_routed
