source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
read_physical_views
read_db $::env(INPUT)

stitch_scan_chains $stage_dir/scan_chains.txt
puts [read [open $stage_dir/scan_chains.txt]]

apply_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_timing_summary before_repair

# An input pad whose loads lie deep in the core drives the whole route on its own weak output, which
# gave test_mode a 1.42 ns edge against the pad's 1.2 ns limit (run clean-3). Such a pad gets a
# sg13g2_buf_8 on the core edge beside it, so that the pad sees a short wire. Neither the buffer nor
# its input net is held, because hold repair pads the scan inputs there in shift mode and fails on a
# net whose only load it may not touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [sta_get_ports -quiet [get_full_name $source]]]} {
      lappend clock_pads [pad_of [get_full_name $source]]
    }
  }
}
set pad_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_INPUT" || [$inst getName] in $clock_pads} continue
  set iterm [$inst findITerm p2c]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  lassign [lrange [$iterm getAvgXY] 1 2] pad_x pad_y
  set farthest 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [lrange [$load getAvgXY] 1 2] x y
    set farthest [expr {max($farthest, abs($x - $pad_x) + abs($y - $pad_y))}]
  }
  if {$farthest < 300 * $dbu} continue
  set x [expr {min([$core xMax] - 10 * $dbu, max([$core xMin] + 10 * $dbu, $pad_x))}]
  set y [expr {min([$core yMax] - 10 * $dbu, max([$core yMin] + 10 * $dbu, $pad_y))}]
  set name [string map {u_pad_ pad_buffer_} [$inst getName]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
  puts [format "pad buffer %s, farthest load %.0f um" $name [expr {$farthest / double($dbu)}]]
  incr pad_buffers
}
puts "input pads buffered at the core edge: $pad_buffers"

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
