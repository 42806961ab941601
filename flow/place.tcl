source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
read_physical_views
read_db $::env(INPUT)

stitch_scan_chains $stage_dir/scan_chains.txt
puts [read [open $stage_dir/scan_chains.txt]]

apply_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_timing_summary before_repair

# the nets between pads and ports carry the board load and stay as they are
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# slew, capacitance and fanout, then setup at the slow corner
repair_design -match_cell_footprint
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary placed
report_design_area
write_db $::env(OUTPUT)
