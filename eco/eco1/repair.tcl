source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${mode}_$corner

# one mode and one corner, since with both corners loaded the generated clocks take the wrong latency
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_dont_use $dont_use_cells
read_spef $stage_dir/eco_routed_$corner.spef
set block [ord::get_db_block]
if {[info exists ::env(SIGNATURES)]} {
  write_net_signatures $::env(SIGNATURES)
}

proc report_slack {label} {
  global stage_dir name
  set line [format "%s %s: setup wns %.3f ns tns %.2f ns, hold wns %.3f ns tns %.2f ns" $name $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts $line
  set file [open $stage_dir/${name}_slack.txt a]
  puts $file $line
  close $file
}
file delete $stage_dir/${name}_slack.txt
report_slack before
report_checks -path_delay max -group_path_count 10 -digits 3 > $stage_dir/${name}_setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/${name}_hold_before.txt

# Setup: only the ECO's own cells are sized up, since no 1.0 cell may change. A larger cell no longer
# fits its sites (13 overlaps in run eco1-6), so each one sized takes a free run again.
set sized 0
set sized_cells {}
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [lindex [get_cells -of_objects $pin] 0]
      if {![regexp {^(eco1_|u_core\.u_registers\.(auto_snapshot|moments_ack)\$|u_core\.u_moments\.(ready|auto_take)\$)} [get_full_name $inst]]} continue
      set larger [larger_cell [get_name [get_property $inst liberty_cell]]]
      if {$larger eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      lappend sized_cells [sta::sta_to_db_inst $inst]
      puts "[get_full_name $inst] to $larger, path slack [format %.3f [get_property $path slack]]"
      incr changed
    }
  }
  incr sized $changed
  if {$changed == 0} break
}
puts "ECO cells sized up for setup: $sized"

# Design rules and slow 1.0 stages. No 1.0 cell may change, so a driver over its slew limit gets a
# sg13g2_buf_4 beside it for all its loads. The ECO's wires beside 1.0 nets add coupling: the soft
# reset's decode gate, at 2.49 ns against 2.507 ns in 1.0, reached 2.66 ns (run eco1-11). On each
# failing setup path, the stage with the largest delay among the gates whose edge reaches 0.5 ns
# gets the same buffer, where the hold slack through it covers that delay. Only the functional
# session at the slow corner buffers, and the sessions after it repair hold in both modes.
# In this session a buffered driver keeps the extracted load of its old wire, so the slack reported
# after the buffers is no measure of their gain (0.090 ns worse in run scan-enable-1). The final
# stage's extraction gives it.
set buffered {}
if {$name eq "func_slow"} {
  # A driver within a tenth of the cells' 2.507 ns slew limit counts as well, since the ECO's wires
  # routed beside its net add coupling: the unwrap's time_next[25] gate read 2.46 ns here and 2.64 ns
  # at the final stage (run scan-enable-2). Later sessions read the constraints again.
  set_max_transition 2.25 [current_design]
  set report $stage_dir/${name}_electrical_before.txt
  report_check_types -max_slew -violators > $report
  set drivers [electrical_drivers $report]

  set stages {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
    set points [get_property $path points]
    lappend stages [lmap point $points {list [get_property $point pin] [get_property $point arrival]}]
  }
  foreach stage_list $stages {
    set slowest ""
    set slowest_delay 0.0
    for {set index 1} {$index < [llength $stage_list]} {incr index} {
      lassign [lindex $stage_list $index] pin arrival
      if {[get_property $pin direction] ne "output"} continue
      if {[[[[pin_iterm $pin] getInst] getMaster] isSequential]} continue
      set delay [expr {$arrival - [lindex $stage_list $index-1 1]}]
      if {[get_property $pin slew_max] < 0.5 || [get_property $pin slack_min] < $delay + 0.05} continue
      if {$delay > $slowest_delay} {
        set slowest [get_full_name $pin]
        set slowest_delay $delay
      }
    }
    if {$slowest ne ""} {
      puts [format "slowest stage %s, %.3f ns" $slowest $slowest_delay]
      lappend drivers $slowest
    }
  }

  foreach driver [lsort -unique $drivers] {
    set pin [get_pins $driver]
    if {[regexp {^(u_pad_|clkbuf_|clock_|shift_clock|u_core\.u_clocking\.)} $driver]} continue
    set cell_name eco1_${name}_drive_[llength $buffered]
    set location [lrange [[pin_iterm $pin] getAvgXY] 1 2]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
      -location [lmap value $location {expr {$value / 1000.0}}] -buffer_name $cell_name -net_name ${cell_name}_net
    puts [format "buffer %s after %s, edge %.3f ns" $cell_name $driver [get_property $pin slew_max]]
    set found ""
    foreach iterm [[[pin_iterm $pin] getNet] getITerms] {
      if {[string match ${cell_name}* [[$iterm getInst] getName]]} {
        set found [$iterm getInst]
      }
    }
    if {$found eq ""} {
      error "no buffer $cell_name on $driver"
    }
    lappend buffered $found
  }
}
puts "drivers buffered: [llength $buffered]"
if {$sized > 0 || [llength $buffered] > 0} {
  legalize_new_cells [lsort -unique [concat $sized_cells $buffered]]
}

# Hold: a delay cell at the first input of an ECO cell on each path short of 0.05 ns, else at its
# endpoint, one at a time, until it is met. Placed at the endpoint, the two cells that the shift mode needed on STATUS bit 8 delayed the read
# multiplexer's functional path too, which then missed setup by 0.495 ns (run eco1-2).
set inserted {}
set prefix eco1_${name}_hold
for {set pass 0} {$pass < 12} {incr pass} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
    set endpoint [get_property $path endpoint]
    set first $endpoint
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "input" && [llength $cell] > 0 && [string match eco1_* [get_full_name $cell]]} {
        set first $pin
        break
      }
    }
    lappend pins [list $first $endpoint]
  }
  set before [llength $inserted]
  foreach pair $pins {
    lassign $pair pin endpoint
    set pin_name [get_full_name $pin]
    if {[llength [get_cells -quiet -of_objects $pin]] == 0} {
      puts [format "hold %.3f ns at port %s, left for the report" [get_property $pin slack_min] $pin_name]
      continue
    }
    set slack [get_property $endpoint slack_min]
    set location [lrange [[pin_iterm $pin] getAvgXY] 1 2]
    set cell_name ${prefix}_[llength $inserted]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin_name] -location [lmap value $location {expr {$value / 1000.0}}] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    puts [format "hold %.3f ns at %s: delay cell %s" $slack $pin_name $cell_name]
    set driver [[[pin_iterm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no delay cell drives $pin_name"
    }
    lappend inserted [$driver getInst]
  }
  if {[llength $inserted] == $before} break
}
puts "hold delay cells: [llength $inserted]"
if {[llength $inserted] > 0} {
  legalize_new_cells $inserted
}

report_slack after
report_checks -path_delay max -group_path_count 10 -digits 3 > $stage_dir/${name}_setup_after.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/${name}_hold_after.txt
write_db $::env(OUTPUT)
