source $::env(FLOW_DIR)/platform.tcl
set stage_dir $::env(STAGE_DIR)

# functional mode at the slow corner alone, as sign-off times it
define_corners slow
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/rc.tcl
apply_wire_rc slow
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 3.5}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.7}]

# every register clock pin and bank clock pin that clk_core reaches
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend sinks $pin
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ *CLK"] {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "FAIL no sinks of clk_core found"
  exit 1
}

# Insertion counts from the clk pad's bond pin, so the board driver's model ahead of it is left out.
# Arrivals carry the slow corner's late OCV derate.
set pad_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pad_pins $pin
  }
}
if {[llength $pad_pins] != 1} {
  puts "FAIL expected one pad pin on the clk net, found [llength $pad_pins]"
  exit 1
}
set origin [get_property [lindex $pad_pins 0] arrival_max_rise]
if {$origin eq "" || $origin < 0.0 || $origin > 1.0} {
  puts "FAIL no usable clock arrival at the clk port ($origin)"
  exit 1
}
set earliest ""
set latest ""
set bank_total 0.0
set bank_count 0
set register_total 0.0
set register_count 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e10} {
    puts "FAIL [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set arrival [expr {$arrival - $origin}]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {[lindex [split [get_full_name $pin] /] end] in {A_CLK A_BIST_CLK}} {
    set bank_total [expr {$bank_total + $arrival}]
    incr bank_count
  } else {
    set register_total [expr {$register_total + $arrival}]
    incr register_count
  }
}

set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# bank clock lead over the group 0 registers, and the read capture that it widens
if {[info commands sta_get_pins] eq ""} {
  interp alias {} sta_get_pins {} get_pins
}
source $::env(FLOW_DIR)/clock_lead.tcl
set group0_pins [group0_clock_pins]
set group0_mean [expr {[arrival $group0_pins] - $origin}]
set bank_mean [expr {$bank_total / max(1, $bank_count)}]
set capture_pins [get_pins -hierarchical *.u_store.u_bank*.dout_q*/D]
set capture_path [lindex [find_timing_paths -path_delay max -to $capture_pins] 0]
if {$capture_path eq ""} {
  puts "FAIL no setup path into the bank capture registers"
  exit 1
}
set report [open $stage_dir/clock_check.txt w]
foreach line [list \
  [format "sinks: %d registers, %d bank clock pins, times from the clk bond pin at %.3f ns" $register_count $bank_count $origin] \
  [format "earliest: %.3f ns at %s" {*}$earliest] \
  [format "latest: %.3f ns at %s" {*}$latest] \
  [format "mean register arrival %.3f ns, mean bank pin arrival %.3f ns" \
    [expr {$register_total / max(1, $register_count)}] [expr {$bank_total / max(1, $bank_count)}]] \
  [format "bank lead %.3f ns over the mean of %d group 0 registers at %.3f ns" [expr {$group0_mean - $bank_mean}] \
    [llength $group0_pins] $group0_mean] \
  [format "read capture setup slack %.3f ns at %s" [get_property $capture_path slack] \
    [get_full_name [get_property $capture_path endpoint]]] \
  [format "insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" $insertion $max_insertion $skew $max_skew]] {
  puts $line
  puts $report $line
}
close $report

set failed 0
if {$insertion > $max_insertion} {
  puts [format "FAIL insertion %.3f ns exceeds %.3f ns" $insertion $max_insertion]
  set failed 1
}
if {$skew > $max_skew} {
  puts [format "FAIL skew %.3f ns exceeds %.3f ns" $skew $max_skew]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock check: passed"
