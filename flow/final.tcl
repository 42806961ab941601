source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set mode $::env(MODE)
global_connect

# The clock tree stage named each tap's and hub's net after its inverter, and SPEF would read such
# a net's nodes back as pins of that instance, so the nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from their drivers: $renamed"

# The outputs are written before extraction, which drops the router's patches from the database.
if {[info exists ::env(OUTPUT)]} {
  write_db $::env(OUTPUT)
  write_def [file rootname $::env(OUTPUT)].def
  write_verilog [file rootname $::env(OUTPUT)].v
}

# parasitics from the kit's extraction rules, read back at each corner
set_routing_layers -signal Metal2-Metal5
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$design.spef
}

report_timing_summary final_$mode
set out [open $stage_dir/final_${mode}_corners.txt w]
foreach corner {slow fast} {
  puts $out [format "%s %s: setup wns %.3f ns tns %.2f ns, hold wns %.3f ns tns %.2f ns" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
puts [read [open $stage_dir/final_${mode}_corners.txt]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_${mode}_electrical.txt
report_design_area

