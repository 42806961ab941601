source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)

# plain fill only, since the decap cells break M1.b beside the rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes after routing need the fillers out and another full routing pass, so what the router
# leaves is reported here and repaired in a stage of its own.
puts "antenna violations after routing: [check_antennas -report_file $stage_dir/antenna.rpt]"
write_db $::env(OUTPUT)
