source $::env(FLOW_DIR)/common.tcl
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

# The bank clock pins and the capture gates leave the tree while it is built, and are hung later on a
# branch of their own that is timed ahead of the group 0 registers.
set bank_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend bank_sinks [$inst findITerm $pin]
    }
  }
  if {[string match *.u_capture_gate.u_gate [$inst getName]]} {
    lappend bank_sinks [$inst findITerm CLK]
  }
}
set group0_net [output_net [lindex $group_muxes 0]]
foreach iterm $bank_sinks {
  if {[$iterm getNet] ne $group0_net} {
    error "[pin_names [list $iterm]] is not on [$group0_net getName]"
  }
  $iterm disconnect
}

# trunk from the clk pad east along the south strip and up the spine to the centre
set pad [inst_of [pad_of clk]]
set root_net [output_net $pad]
set pad_x [lindex [centre_of $pad] 0]
set strip_y [expr {[$core yMin] + 30 * $dbu}]
set waypoints [list [list $pad_x $strip_y] [list $centre_x $strip_y] [list $centre_x [expr {$centre_y - 2 * $row_height}]]]
set trunk_step [expr {400 * $dbu}]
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

# one subtree for each group, for the gated capture clocks and for the strobe, spi and port roots
set tree_nets {}
foreach name {u_mux_group0 u_mux_group1 u_mux_group2 u_mux_group3 u_mux_strobe u_mux_spi u_mux_port} {
  lappend tree_nets [[output_net [inst_of $clocking.$name.u_cell]] getName]
}
foreach inst [$block getInsts] {
  if {[string match *.u_capture_gate.u_gate [$inst getName]]} {
    lappend tree_nets [[output_net $inst] getName]
  }
}

# the kit's fanout limit of 8 holds on clock nets as well
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 \
  -distance_between_buffers 200 -apply_ndr none

# The shift clocks of the strobe, spi and port roots leave each group mux through a buffer of their own,
# so that the mux drives only its subtree and not the long wire to those roots.
foreach mux $group_muxes {
  set net [output_net $mux]
  set test_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match *.u_mux_*.u_cell [[$iterm getInst] getName]]} {
      lappend test_loads [lindex [pin_names [list $iterm]] 0]
    }
  }
  if {[llength $test_loads]} {
    set buffer [add_buffer sg13g2_buf_4 [$net getName] $test_loads [centre_of $mux] shift_clock]
    $buffer setPlacementStatus FIRM
  }
}
detailed_placement
write_db $stage_dir/tree.odb

# clocks propagated from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

proc arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta_get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Delay buffers ahead of a branch until its sinks arrive no earlier than the target. Each round
# inserts as many buffers as the last measured step suggests, then measures again.
proc delay_branch {driver_pin sink_pins target name} {
  set step 0.1
  for {set round 0} {$round < 4} {incr round} {
    set before [arrival $sink_pins]
    set count [expr {int(round(($target - $before) / $step))}]
    if {$target - $before < 0.06 || $count < 1} break
    set split [string last / $driver_pin]
    set inst [inst_of [string range $driver_pin 0 [expr {$split - 1}]]]
    set pin [string range $driver_pin [expr {$split + 1}] end]
    for {set index 0} {$index < $count} {incr index} {
      set net [[$inst findITerm $pin] getNet]
      add_buffer sg13g2_buf_4 [$net getName] [list $driver_pin] [centre_of $inst] $name
    }
    estimate_parasitics -placement
    set step [expr {max(0.03, ([arrival $sink_pins] - $before) / $count)}]
  }
  return [arrival $sink_pins]
}

# subtrees balanced on the slowest group by buffers between each mux and its tree
set group_pins {}
set group_roots {}
foreach mux $group_muxes {
  set net [output_net $mux]
  lappend group_pins [register_clock_pins $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match shift_clock* [[$iterm getInst] getName]]} {
      lappend group_roots [lindex [pin_names [list $iterm]] 0]
      break
    }
  }
}
set group_arrivals [lmap pins $group_pins {arrival $pins}]
puts "group arrivals before balancing: [lmap value $group_arrivals {format %.3f $value}] ns"
set latest [tcl::mathfunc::max {*}$group_arrivals]
foreach pins $group_pins root $group_roots group {0 1 2 3} {
  delay_branch $root $pins $latest clock_balance_g$group
}
set group_arrivals [lmap pins $group_pins {arrival $pins}]
puts "group arrivals after balancing: [lmap value $group_arrivals {format %.3f $value}] ns"

# Bank branch: the bank clock pins come about 0.4 ns ahead of the group 0 registers, which widens the
# read to capture margin and takes part of the bank's input hold. A buffer at the centre feeds one
# buffer in each channel, and buffers at the root of the branch bring it to its target.
set group0_net [output_net [lindex $group_muxes 0]]
foreach iterm $bank_sinks {
  $iterm connect $group0_net
}
estimate_parasitics -placement
set bank_loads [pin_names $bank_sinks]
set bank_root [add_buffer sg13g2_buf_16 [$group0_net getName] $bank_loads [list $centre_x [expr {$centre_y - $row_height}]] bank_clock_root]
set bank_root_net [output_net $bank_root]
set channels [dict create]
foreach iterm $bank_sinks {
  set bank [regsub {\.u_(sram|capture_gate\.u_gate)$} [[$iterm getInst] getName] ""]
  regexp {u_bank(\d)$} $bank -> index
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
  add_buffer sg13g2_buf_8 [$bank_root_net getName] [pin_names $iterms] [list $x $y] bank_clock_$channel
}
estimate_parasitics -placement

set bank_pins {}
foreach iterm $bank_sinks {
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    lappend bank_pins [lindex [pin_names [list $iterm]] 0]
  }
}
delay_branch [$bank_root getName]/A $bank_pins [expr {[arrival [lindex $group_pins 0]] - 0.4}] bank_clock_delay
puts [format "bank clock pins at %.3f ns, group 0 registers at %.3f ns" [arrival $bank_pins] [arrival [lindex $group_pins 0]]]
detailed_placement

# timing repair with the tree in place: setup at the slow corner, then hold at the fast one with margin
repair_design -match_cell_footprint
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 200
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary cts
report_clock_skew -digits 3 > $stage_dir/cts_skew.txt
report_design_area
write_db $::env(OUTPUT)
