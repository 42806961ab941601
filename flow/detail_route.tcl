source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)

# plain fill only, since the decap cells break M1.b beside the rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# diodes for what the router left over, then the router again
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations after routing: $violations"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  puts "antenna violations after repair: [check_antennas -report_file $stage_dir/antenna_repaired.rpt]"
}
write_db $::env(OUTPUT)
