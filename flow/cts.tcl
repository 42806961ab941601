source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/hold.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
read_physical_views
read_db $::env(INPUT)
apply_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc input_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

proc iterm_of {pin} {
  set split [string last / $pin]
  return [[inst_of [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
  global dbu
  return [lmap value $point {expr {$value / double($dbu)}}]
}

# a buffer on net ahead of the given loads, returned as a database instance
proc add_buffer {cell net loads point name} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [microns $point] \
    -buffer_name $name -net_name $name]
  return [inst_of [get_full_name $buffer]]
}

# cells laid side by side from x on the row that holds y, then fixed
proc place_in_row {insts x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} break
  }
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# group muxes and stagger delays at the core centre
set clocking u_core.u_clocking
set delays [lmap index {0 1 2 3 4 5} {inst_of $clocking.u_delay$index}]
set group_muxes [lmap group {0 1 2 3} {inst_of $clocking.u_mux_group$group.u_cell}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
place_in_row $delays [expr {$centre_x - 30 * $dbu}] $centre_y
place_in_row $group_muxes [expr {$centre_x - 30 * $dbu}] [expr {$centre_y + $row_height}]

# The bank clock pins and the capture gates leave the tree while it is built. They are hung later on
# two branches from the end of the trunk, where both inputs of the group 0 mux carry the root, so that
# the bank pins can come ahead of the group 0 registers and the capture registers level with them.
set bank_sinks {}
set capture_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend bank_sinks [$inst findITerm $pin]
    }
  }
  if {[string match *.u_capture_gate.u_gate [$inst getName]]} {
    lappend capture_sinks [$inst findITerm CLK]
  }
}
set group0_net [output_net [lindex $group_muxes 0]]
foreach iterm [concat $bank_sinks $capture_sinks] {
  if {[$iterm getNet] ne $group0_net} {
    error "[pin_names [list $iterm]] is not on [$group0_net getName]"
  }
  $iterm disconnect
}

# test inputs of the strobe, spi and port muxes on each group net
set test_pins {}
foreach mux $group_muxes {
  foreach iterm [[output_net $mux] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match *.u_mux_*.u_cell [[$iterm getInst] getName]]} {
      lappend test_pins [lindex [pin_names [list $iterm]] 0]
    }
  }
}

# trunk from the clk pad east along the south strip and up the spine to the centre
set pad [inst_of [pad_of clk]]
set root_net [output_net $pad]
set pad_x [lindex [centre_of $pad] 0]
set strip_y [expr {[$core yMin] + 30 * $dbu}]
set waypoints [list [list $pad_x $strip_y] [list $centre_x $strip_y] [list $centre_x [expr {$centre_y - 2 * $row_height}]]]
# Long trunk stages cost less than more buffers: a sg13g2_buf_16 stage is about 0.15 ns at the slow
# corner, nearly all of it in the cell.
set trunk_step [expr {650 * $dbu}]
set trunk_points {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  for {set step 0} {$step < $steps} {incr step} {
    lappend trunk_points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
}
lappend trunk_points [lindex $waypoints end]

# the trunk is built from its far end back to the pad
set loads [input_pins $root_net]
set trunk {}
for {set index [expr {[llength $trunk_points] - 1}]} {$index >= 0} {incr index -1} {
  set buffer [add_buffer sg13g2_buf_16 [$root_net getName] $loads [lindex $trunk_points $index] clock_trunk_$index]
  set loads [list [$buffer getName]/A]
  lappend trunk $buffer
}
puts "clock trunk: [llength $trunk] buffers"
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# A buffer chain from a driver to a load, laid along the spine or a strip first and then across,
# with a stage beside the driver and then one every step, so that the driver sees short wires only.
proc buffered_path {net load from to step name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set stages [expr {int(ceil(double($length) / $step)) - 1}]
  set loads [list $load]
  for {set index $stages} {$index >= 0} {incr index -1} {
    set distance [expr {double($length) * $index / ($stages + 1)}]
    if {$distance <= $rise} {
      set point [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $distance)}]]
    } else {
      set point [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise))}] $y1]
    }
    set buffer [add_buffer sg13g2_buf_16 $net $loads $point ${name}_$index]
    set loads [list "[$buffer getName]/A"]
  }
}

# An inverter with its input left open for the feed, since the tree builder skips a net that a
# buffer drives. Each tap inverts again what its hub inverted.
proc add_inverter {net_name loads point name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_16] $name]
  set output [odb::dbNet_create $block $net_name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# The banks fill the middle of the core, so a tree over a whole group puts its branch points on the
# edge of the spine, up to 1.8 mm of unbuffered wire from the registers they drive. Each group is
# therefore split into taps, one for each sixth of the strips, each third of the spine and each
# channel, and the tree builder works inside one tap's area at a time. Registers in the margins go
# to the nearest area.
set regions [plan_regions]
set areas {}
foreach strip {north_strip south_strip} {
  lassign [lindex [dict get $regions $strip] 0] x0 y0 x1 y1
  foreach part {0 1 2 3 4 5} {
    lappend areas [list ${strip}$part [expr {$x0 + ($x1 - $x0) * $part / 6}] $y0 [expr {$x0 + ($x1 - $x0) * ($part + 1) / 6}] $y1]
  }
}
lassign [lindex [dict get $regions spine] 0] x0 y0 x1 y1
foreach part {0 1 2} {
  lappend areas [list spine$part $x0 [expr {$y0 + ($y1 - $y0) * $part / 3}] $x1 [expr {$y0 + ($y1 - $y0) * ($part + 1) / 3}]]
}
set index 0
foreach channel [lsort -integer -index 1 [lsort -integer -index 0 [dict get $regions channels]]] {
  lappend areas [list channel$index {*}$channel]
  incr index
}

set tap_step [expr {600 * $dbu}]
foreach mux $group_muxes group {0 1 2 3} {
  set net [output_net $mux]
  set members [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match *.u_mux_*.u_cell [[$iterm getInst] getName]]} continue
    set point [centre_of [$iterm getInst]]
    set best ""
    foreach area $areas {
      set distance [box_distance $point [lrange $area 1 4]]
      if {$best eq "" || $distance < $nearest} {
        set best [lindex $area 0]
        set nearest $distance
      }
    }
    dict lappend members $best $iterm
  }

  # areas with many registers are cut into parts of at most 200 along their length
  set parts [dict create]
  dict for {area iterms} $members {
    set box [lrange [lsearch -inline -index 0 $areas $area] 1 4]
    set count [expr {int(ceil([llength $iterms] / 200.0))}]
    if {$count <= 1} {
      dict set parts $area [list $box $iterms]
      continue
    }
    set axis [expr {[string match spine* $area] ? 1 : 0}]
    set sorted [lsort -real -index 0 [lmap iterm $iterms {list [lindex [centre_of [$iterm getInst]] $axis] $iterm}]]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set chunk [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      dict set parts ${area}_$part [list $box [lmap entry $chunk {lindex $entry 1}]]
    }
  }

  set hub_loads {northwest {} northeast {} southwest {} southeast {}}
  dict for {area entry} $parts {
    lassign $entry box iterms
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [centre_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    lassign $box x0 y0 x1 y1
    set x [expr {min($x1, max($x0, round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])))}]
    set y [expr {min($y1, max($y0, round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])))}]
    set tap [add_inverter clock_tap_g${group}_$area $iterms [list $x $y] clock_tap_g${group}_$area]
    dict lappend hub_loads [expr {$y > $centre_y ? "north" : "south"}][expr {$x > $centre_x ? "east" : "west"}] \
      [list $tap [list $x $y]]
  }

  # inverting hubs beside the group mux, one for each quadrant's taps, each driving its taps through
  # buffer chains
  foreach side {northwest northeast southwest southeast} offset {2 1 -1 -2} {
    set taps [dict get $hub_loads $side]
    if {[llength $taps] == 0} continue
    if {[llength $taps] > 8} {
      error "group $group has [llength $taps] taps on its $side hub"
    }
    set hub_point [list $centre_x [expr {$centre_y + $offset * $row_height}]]
    set hub [add_inverter clock_hub_g${group}_$side {} $hub_point clock_hub_g${group}_$side]
    [$hub findITerm A] connect $net
    foreach entry $taps {
      lassign $entry tap point
      [$tap findITerm A] connect [output_net $hub]
      buffered_path clock_hub_g${group}_$side "[$tap getName]/A" $hub_point $point $tap_step \
        [string map {clock_tap clock_feed} [$tap getName]]
    }
  }
}
detailed_placement

# one subtree for each tap, for the gated capture clocks and for the strobe, spi and port roots
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_g* [$inst getName]]} {
    lappend tree_nets [[output_net $inst] getName]
  }
}
foreach name {u_mux_strobe u_mux_spi u_mux_port} {
  lappend tree_nets [[output_net [inst_of $clocking.$name.u_cell]] getName]
}
foreach inst [$block getInsts] {
  if {[string match *.u_capture_gate.u_gate [$inst getName]]} {
    lappend tree_nets [[output_net $inst] getName]
  }
}

# the kit's fanout limit of 8 holds on clock nets as well
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 \
  -distance_between_buffers 400 -apply_ndr none

# The tree builder leaves each tap's root buffer driving every leaf buffer of its tree directly (up
# to 32), against the kit's fanout limit of 8. The leaves are halved along the wider side of their
# spread until each part has 8 at most, and each part gets a buffer at its centre.
proc split_loads {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [centre_of [$iterm getInst]] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [output_net $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set part 0
  foreach group [split_loads $loads 8] {
    set xs [lmap iterm $group {lindex [centre_of [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [centre_of [$iterm getInst]] 1}]
    set point [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    add_buffer sg13g2_buf_16 [$net getName] [pin_names $group] $point [$inst getName]_split$part
    incr part
  }
  incr split
}
puts "clock nets split for fanout: $split"

# The tree builder hangs a few registers straight on a branch net that runs on to leaf buffers far
# away, so their clock pins see the slew of the whole branch (151.84 ps at typical against 150 ps on
# u_core.u_fifo.drop_toggle, run clean-4). Each such register gets a leaf buffer beside it, as its
# neighbours have.
set leafed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [output_net $inst]
  set branches 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} {
      incr branches
    } elseif {![is_buffer $load] && ![string match sg13g2_inv_* [[$load getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set box [$net getTermBBox]
  if {$branches == 0 || [llength $sinks] == 0 || [$box dx] + [$box dy] < 300 * $dbu} continue
  foreach iterm $sinks {
    add_buffer sg13g2_buf_4 [$net getName] [pin_names [list $iterm]] [centre_of [$iterm getInst]] \
      [$inst getName]_leaf$leafed
    incr leafed
  }
}
puts "registers on long branch nets given a leaf buffer: $leafed"

# The tree builder gives each test input of the strobe, spi and port muxes a tree of its own, whose
# root sits at that mux, up to 1 mm from its group mux. A buffer beside the group mux takes that wire,
# so that the group mux drives only its register tree.
foreach pin $test_pins {
  set load [iterm_of $pin]
  set net [$load getNet]
  while {![string match *.u_mux_group* [[[$net getFirstOutput] getInst] getName]]} {
    set driver [[$net getFirstOutput] getInst]
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  set group_mux [[$net getFirstOutput] getInst]
  add_buffer sg13g2_buf_8 [$net getName] [pin_names [list $load]] [centre_of $group_mux] shift_clock
}
detailed_placement
write_db $stage_dir/tree.odb

# clocks propagated from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# Delay buffers ahead of a branch until its sinks reach the target. The first round inserts one
# buffer to measure the step, and later rounds insert the nearest count at that step.
proc delay_branch {driver_pin sink_pins target name} {
  set count 1
  for {set round 0} {$round < 4} {incr round} {
    set before [arrival $sink_pins]
    if {$round == 0 && $target - $before < 0.06} break
    set iterm [iterm_of $driver_pin]
    for {set index 0} {$index < $count} {incr index} {
      add_buffer sg13g2_buf_4 [[$iterm getNet] getName] [list $driver_pin] [centre_of [$iterm getInst]] $name
    }
    estimate_parasitics -placement
    set after [arrival $sink_pins]
    set step [expr {max(0.03, ($after - $before) / $count)}]
    set count [expr {int(round(($target - $after) / $step))}]
    if {$count < 1} break
  }
  return [arrival $sink_pins]
}

# Every tap is balanced on the slowest tap of all four groups by buffers ahead of it. One buffer on
# each tap measures its step, then each tap takes the nearest count, in rounds that share one
# parasitics estimate.
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_g* [$inst getName]]} {
    lappend taps $inst
  }
}
set tap_pins [lmap tap $taps {register_clock_pins [output_net $tap]}]
set arrivals [lmap pins $tap_pins {arrival $pins}]
puts "taps before balancing: [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"
set latest [tcl::mathfunc::max {*}$arrivals]
set counts [lmap value $arrivals {expr {$latest - $value < 0.06 ? 0 : 1}}]
for {set round 0} {$round < 4 && [tcl::mathfunc::max {*}$counts] > 0} {incr round} {
  foreach tap $taps count $counts {
    set input [$tap findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      add_buffer sg13g2_buf_4 [[$input getNet] getName] [list "[$tap getName]/A"] [centre_of $tap] [$tap getName]_delay
    }
  }
  estimate_parasitics -placement
  set next {}
  foreach pins $tap_pins count $counts before $arrivals {
    set after [arrival $pins]
    if {$count == 0} {
      lappend next 0
      continue
    }
    set step [expr {max(0.06, ($after - $before) / $count)}]
    lappend next [expr {min(12, max(0, int(round(($latest - $after) / $step))))}]
  }
  set counts $next
  set arrivals [lmap pins $tap_pins {arrival $pins}]
}
puts "taps after balancing: [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"

set group_pins {}
foreach mux $group_muxes {
  lappend group_pins [register_clock_pins [output_net $mux]]
}
puts "group arrivals: [lmap pins $group_pins {format %.3f [arrival $pins]}] ns"

proc new_buffer {cell name point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect [odb::dbNet_create $block $name]
  return $inst
}

# a branch from the end of the trunk: a buffer there feeds one buffer in each bank channel
proc hang_branch {sinks trunk_net point name} {
  set root [new_buffer sg13g2_buf_16 ${name}_root $point]
  [$root findITerm A] connect $trunk_net
  set channels [dict create]
  foreach iterm $sinks {
    regexp {u_bank(\d)\.} [[$iterm getInst] getName] -> index
    dict lappend channels [expr {$index / 2}] $iterm
  }
  dict for {channel iterms} $channels {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [new_buffer sg13g2_buf_8 ${name}_$channel [list $x $y]]
    [$buffer findITerm A] connect [output_net $root]
    foreach iterm $iterms {
      $iterm connect [output_net $buffer]
    }
  }
  return $root
}

# The bank clock pins come about 0.4 ns ahead of the group 0 registers, which widens the read to
# capture margin and takes part of the banks' input hold. The capture registers behind the clock
# gates come level with the group 0 registers.
set trunk_net [output_net [lindex $trunk 0]]
set branch_point [centre_of [lindex $trunk 0]]
set bank_root [hang_branch $bank_sinks $trunk_net $branch_point bank_clock]
set capture_root [hang_branch $capture_sinks $trunk_net $branch_point capture_clock]
estimate_parasitics -placement

set bank_pins [pin_names $bank_sinks]
set capture_pins {}
foreach iterm $capture_sinks {
  lappend capture_pins {*}[register_clock_pins [output_net [$iterm getInst]]]
}
set group0_arrival [arrival [lindex $group_pins 0]]
puts [format "capture registers at %.3f ns, bank clock pins at %.3f ns before delay" [arrival $capture_pins] [arrival $bank_pins]]
delay_branch [$capture_root getName]/A $capture_pins $group0_arrival capture_clock_delay
delay_branch [$bank_root getName]/A $bank_pins [expr {$group0_arrival - 0.4}] bank_clock_delay
puts [format "bank clock pins at %.3f ns, capture registers at %.3f ns, group 0 registers at %.3f ns" \
  [arrival $bank_pins] [arrival $capture_pins] [arrival [lindex $group_pins 0]]]
detailed_placement

# Both modes hold scan_en and test_mode constant, so the resizer had left scan_en's 4,900 loads on the
# pad's net. Their cases are lifted while the design rules are repaired, so that both get a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair buffers the reset trees for fanout with the smallest buffers, whose 1 ns stages left the
# capture registers 0.7 ns short of recovery. Every buffer behind a reset synchronizer becomes a
# buf_8.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_reset_*.* [$inst getName]]} {
    lappend queue [output_net $inst]
  }
}
set resized 0
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} continue
    if {$strength < 8} {
      $inst swapMaster $strong
      incr resized
    }
    lappend queue [output_net $inst]
  }
}
puts "reset tree buffers resized: $resized"

# The readout's port registers run on the divided clock, which reaches them about 3 ns after the core
# registers, so their reset removal needs far more delay than any other reset pin. They get a branch of
# their own from the reset synchronizer, where hold repair can pad them without delaying the trunk that
# every store register shares, whose recovery that padding broke (run signoff-1).
set port_resets {}
foreach cell [all_registers -clock clk_rd_port -cells] {
  set iterm [[sta::sta_to_db_inst $cell] findITerm RESET_B]
  if {$iterm ne "NULL"} {
    lappend port_resets $iterm
  }
}
set root_net [[lindex $port_resets 0] getNet]
while {[is_buffer [[$root_net getFirstOutput] getInst]]} {
  set root_net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
}
set xs [lmap iterm $port_resets {lindex [centre_of [$iterm getInst]] 0}]
set ys [lmap iterm $port_resets {lindex [centre_of [$iterm getInst]] 1}]
set branch [new_buffer sg13g2_buf_8 readout_reset \
  [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
[$branch findITerm A] connect $root_net
foreach iterm $port_resets {
  $iterm disconnect
  $iterm connect [output_net $branch]
}

# buffers that the move left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst getName] eq "readout_reset"} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}
puts "readout reset branch: [llength $port_resets] port registers from [$root_net getName]"
detailed_placement

# Timing repair with the tree in place: setup at the slow corner, then hold at the fast one with
# margin. Each legalization in the full regions costs 4 to 5% of wire length and most of the repair
# before it, so the repairs share one legalization at the end.
estimate_parasitics -placement
repair_setup -setup_margin 0.3 -repair_tns 50 -max_passes 200
repair_hold 0.08 40
detailed_placement
optimize_mirroring

# Legalization and repair move the hung branches' buffers, so both branches are set again here. Routed
# lengths put the bank pins 0.13 ns later against the group 0 registers and the capture registers
# 0.09 ns later than this estimate does (run cts-12), and delay can only be added after global
# routing, so the leads here are 0.6 and 0.15 ns, for 0.4 ns and level after the trim there.
estimate_parasitics -placement
trim_bank_clocks 0.6 0.15 {
  detailed_placement
  estimate_parasitics -placement
} 1
check_placement -verbose

estimate_parasitics -placement
report_timing_summary cts
report_clock_skew -digits 3 > $stage_dir/cts_skew.txt
report_design_area
write_db $::env(OUTPUT)
