source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(ECO1_DIR)/common.tcl
source $::env(PATCH_CELLS)
read_physical_views
read_db $::env(INPUT)
set block [ord::get_db_block]

# nets and cells of 1.0, for the router and the frozen check
write_net_signatures $stage_dir/start_nets.txt

# The global router takes only the nets that change inside its incremental session, so the change is
# made inside one and the database keeps their guides for the detailed router.
route_layers
global_route -start_incremental

# registers by their RTL name, from instance names such as u_core.u_moments.accept$_DFF_PN0_
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
puts "registers: [dict size $registers]"

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  return $net
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[[$iterm getInst] getBBox] getBox] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return [list $x $y]
}

# loads of a net as the fanout limit counts them, antenna diodes left out
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# A new register's clock, reset and scan enable pins join the buffer tree that feeds its neighbour's
# pin, on the nearest net of that tree that still has room under the fanout limit of 8. Joined to the
# neighbour's own nets, the new registers took seven of them to 9 to 14 loads (run eco1-9). For the
# clock only leaf nets qualify, so that the new register's latency stays that of its neighbour.
proc tree_net_with_room {net point leaf_only} {
  if {[net_loads $net] < 8} {
    return $net
  }
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set root $input
  }
  set nets [list $root]
  set candidates {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    set buffers 0
    set others 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        lappend nets [[$inst findITerm X] getNet]
      } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        incr others
      }
    }
    if {$others == 0 || ($leaf_only && $buffers > 0)} continue
    if {[net_loads $current] >= 8 || [$current getFirstOutput] eq "NULL"} continue
    lassign [iterm_point [$current getFirstOutput]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    lappend candidates [list $distance $current]
  }
  if {$candidates eq {}} {
    error "no net with room in the tree of [$net getName]"
  }
  return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# combinational cells without a load, before the change
proc unloaded_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "INPUT"} {
          incr loaded
        }
      }
      incr loaded [llength [$net getBTerms]]
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend gates [$inst getName]
    }
  }
  return $gates
}
set dead_before [unloaded_gates]

# taps on 1.0 nets: register outputs, and next states that the 1.0 logic already forms
set taps [dict create \
  write_sync [pin_net u_core.u_registers.u_wr_sync.q Q] \
  write_seen [pin_net u_core.u_registers.wr_seen Q] \
  read_stage [pin_net u_core.u_registers.read_stage Q] \
  valid_operand [pin_net u_core.u_moments.valid_operand Q] \
  snapshot_product [pin_net u_core.u_moments.snapshot_product Q] \
  accept_register [pin_net u_core.u_moments.accept Q] \
  read_data_0_old [pin_net {u_core.u_registers.rd_data[0]} D] \
  read_data_1_old [pin_net {u_core.u_registers.rd_data[1]} D] \
  read_data_8_old [pin_net {u_core.u_registers.rd_data[8]} D] \
  accept_old [pin_net u_core.u_moments.accept D]]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set taps "write_address\[$bit\]" [pin_net "u_core.u_spi.wr_addr\[$bit\]" Q]
}
for {set bit 0} {$bit < 24} {incr bit} {
  dict set taps "count\[$bit\]" [pin_net "u_core.u_moments.count_accumulator\[$bit\]" Q]
  dict set taps "moment_window\[$bit\]" [pin_net "u_core.u_registers.moment_window\[$bit\]" Q]
  dict set taps "write_data\[$bit\]" [pin_net "u_core.u_spi.wr_data\[$bit\]" Q]
}

# A tap on a net that keeps its 1.0 loads goes through a buffer beside the net's driver, so that the
# 1.0 paths see one more pin and no new wire. The SPI holding registers' taps went without one until
# the patch's wires on the write address slowed the edge of a 1.0 decode gate past the slew limit
# (run eco1-10). Without it the read address taps took 0.030 ns from the
# read multiplexer's worst path, which then missed setup by 0.015 ns (run eco1-1).
set tap_buffers {}
foreach name [lsort [dict keys $taps]] {
  if {[string match *_old $name] || $name eq "snapshot_product"} continue
  set net [dict get $taps $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "tap $name has no driver"
  }
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco1_tap$index]
  lappend tap_buffers $buffer
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block eco1_tap${index}_net]
  [$buffer findITerm X] connect $output
  dict set taps $name $output
  set tap_place([$buffer getName]) [iterm_point $driver]
}
puts "tap buffers: [llength $tap_buffers]"

# The snapshot register's loads move to the new enable, all but the scan path.
set snapshot_register [register u_core.u_moments.snapshot_product]
set inverted [$snapshot_register findITerm Q_N]
if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
  error "the snapshot register's inverted output has loads"
}

# new registers, named as the 1.1 synthesis names them, beside the 1.0 register of the same block
set synthesized [read [open $::env(ECO1_SYNTH)]]
set new_registers {
  u_core.u_registers.auto_snapshot u_core.u_registers.soft_reset auto_snapshot
  u_core.u_registers.moments_ack u_core.u_registers.snapshot moments_ack
  u_core.u_moments.ready u_core.u_moments.snapshot_product moments_ready
  u_core.u_moments.auto_take u_core.u_moments.snapshot_product auto_take
}
set added {}
set register_places {}
foreach {name neighbour port} $new_registers {
  set pattern "sg13g2_\\w+ \\\\([string map {. \\.} $name]\\\$_\[A-Z0-9_\]+)\\s+\\("
  if {![regexp $pattern $synthesized -> inst_name]} {
    error "the 1.1 netlist has no register $name"
  }
  set beside [register $neighbour]
  set inst [odb::dbInst_create $block [$beside getMaster] $inst_name]
  lappend added $inst
  set point [iterm_point [$beside findITerm CLK]]
  foreach pin {CLK RESET_B SCE} {
    [$inst findITerm $pin] connect [tree_net_with_room [[$beside findITerm $pin] getNet] $point [expr {$pin eq "CLK"}]]
  }

  # scan path: the new register goes ahead of its neighbour in the same chain
  set scan_net [[$beside findITerm SCD] getNet]
  [$beside findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  set output [odb::dbNet_create $block eco1_$port]
  [$inst findITerm Q] connect $output
  [$beside findITerm SCD] connect $output
  dict set taps $port $output
  set next [odb::dbNet_create $block eco1_${port}_next]
  [$inst findITerm D] connect $next
  dict set taps ${port}_next $next
  dict set registers $name $inst
  lappend register_places $inst $beside
  puts "register $inst_name ([[$beside getMaster] getName]) ahead of $neighbour in its chain"
}

# The read multiplexer's worst path starts at read_address with 0.015 ns to spare, and a tap on those
# registers' outputs, even through a buffer, took 0.029 ns from it (run eco1-2). The decode reads copies
# of the registers instead, loaded from the same next-state nets. Stitched ahead
# of their originals, they lengthened the scan hops on the read_address outputs and took 0.167 ns
# (run eco1-3), so they form one run of the chain ahead of the new AUTO_SNAPSHOT register. On the
# read_address clock leaf their clock pins delayed that path's launch clock by 0.015 ns and slowed its
# edge from 0.036 to 0.051 ns (run eco1-4), so they take leaves of rd_data[10]'s tree with room, nearest
# to that register, which the path captures, and stand beside it.
set clock_register [register {u_core.u_registers.rd_data[10]}]
set clock_point [iterm_point [$clock_register findITerm CLK]]
set scan_register [register u_core.u_registers.auto_snapshot]
set scan_net [[$scan_register findITerm SCD] getNet]
[$scan_register findITerm SCD] disconnect
for {set bit 0} {$bit < 7} {incr bit} {
  set original [register "u_core.u_registers.read_address\[$bit\]"]
  set inst [odb::dbInst_create $block [$original getMaster] eco1_read_address_$bit]
  lappend added $inst
  [$inst findITerm D] connect [[$original findITerm D] getNet]
  foreach pin {RESET_B SCE} {
    [$inst findITerm $pin] connect [tree_net_with_room [[$original findITerm $pin] getNet] $clock_point 0]
  }
  [$inst findITerm CLK] connect [tree_net_with_room [[$clock_register findITerm CLK] getNet] $clock_point 1]
  [$inst findITerm SCD] connect $scan_net
  set scan_net [odb::dbNet_create $block eco1_read_address_$bit]
  [$inst findITerm Q] connect $scan_net
  dict set taps "read_address\[$bit\]" $scan_net
  lappend register_places $inst $clock_register
}
[$scan_register findITerm SCD] connect $scan_net
puts "read address copies: 7, in the scan chain ahead of [$scan_register getName]"

# changed next states: the register keeps its cell and place, and its D pin moves to the patch
foreach {name port} {u_core.u_registers.rd_data[0] read_data_0 u_core.u_registers.rd_data[1] read_data_1
  u_core.u_registers.rd_data[8] read_data_8 u_core.u_moments.accept accept} {
  set pin [[register $name] findITerm D]
  $pin disconnect
  set net [odb::dbNet_create $block eco1_$port]
  $pin connect $net
  dict set taps $port $net
}

# The snapshot register drove only the first buffer of the enable tree. The take gate drives that
# buffer's net in its place, and the buffer is left dead. Ahead of the buffer, the gate and the buffer
# took 0.59 ns, and the path from the automatic snapshot register missed setup by 0.060 ns (run clean-8).
set first_loads {}
foreach iterm [[dict get $taps snapshot_product] getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SCD"} continue
  lappend first_loads $iterm
}
set first_buffer [[lindex $first_loads 0] getInst]
if {[llength $first_loads] != 1 || ![string match sg13g2_buf_* [[$first_buffer getMaster] getName]]} {
  error "the snapshot register drives more than the enable tree's first buffer"
}
set take [[$first_buffer findITerm X] getNet]
set take_place [$first_buffer getLocation]
[$first_buffer findITerm A] disconnect
[$first_buffer findITerm X] disconnect
dict set taps take $take
puts "enable tree net [$take getName] moved from [$first_buffer getName] to the take gate"

# The pad drives the scan enable tree through one buffer, whose input moves behind a gate with test_mode,
# so that every SCE pin, the new registers' included, sees scan_en only in test mode. The gate stands
# at that buffer and takes test_mode from its own pad's net.
proc pad_net {port} {
  set pad [[ord::get_db_block] findInst [pad_of $port]]
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $net
    }
  }
  error "pad of $port drives no net"
}
set scan_loads {}
foreach iterm [[pad_net scan_en] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend scan_loads $iterm
  }
}
set tree_buffer [[lindex $scan_loads 0] getInst]
if {[llength $scan_loads] != 1 || ![is_buffer $tree_buffer]} {
  error "the scan_en pad drives more than the first buffer of its tree"
}
set scan_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] eco1_scan_enable_gate]
lappend added $scan_gate
[$tree_buffer findITerm A] disconnect
[$scan_gate findITerm A] connect [pad_net scan_en]
[$scan_gate findITerm B] connect [pad_net test_mode]
set scan_enable [odb::dbNet_create $block eco1_scan_enable]
[$scan_gate findITerm X] connect $scan_enable
[$tree_buffer findITerm A] connect $scan_enable
set scan_gate_place [$tree_buffer getLocation]
puts "scan enable tree behind [$scan_gate getName] with test_mode, ahead of [$tree_buffer getName]"

# patch cells and their inner nets
foreach port $patch_ports {
  lassign $port name direction bit
  if {![dict exists $taps $name]} {
    error "patch port $name has no net"
  }
  set nets($bit) [dict get $taps $name]
}
set patch_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  # brackets are escaped, as in the names that the 1.0 netlist gave the database
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} eco1_$name]]
  lappend added $inst
  lappend patch_insts $inst
  foreach {pin bit} $pins {
    if {![info exists nets($bit)]} {
      set nets($bit) [odb::dbNet_create $block eco1_n$bit]
    }
    [$inst findITerm $pin] connect $nets($bit)
  }
}
puts "patch cells: [llength $patch_insts]"

# 1.0 gates that the change left without a load
set removed {}
foreach name [unloaded_gates] {
  if {$name in $dead_before} continue
  set inst [$block findInst $name]
  if {[string match eco1_* $name]} {
    error "patch cell $name has no load"
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
set file [open $stage_dir/removed.txt w]
puts $file [join $removed \n]
close $file
puts "1.0 gates removed as dead: [llength $removed]"
foreach net [$block getNets] {
  if {[string match eco1_* [$net getName]] && [llength [$net getITerms]] == 0} {
    error "net [$net getName] is left unconnected"
  }
}

# Placement. A new register stands beside its neighbour, whose clock leaf it shares. A patch cell
# goes to the mean place of the pins on its nets, found by relaxation from the 1.0 pins.
foreach {inst beside} $register_places {
  set place([$inst getName]) [$beside getLocation]
}
foreach inst $patch_insts {
  set place([$inst getName]) {}
}
foreach inst $tap_buffers {
  set place([$inst getName]) $tap_place([$inst getName])
}
set place(eco1_scan_enable_gate) $scan_gate_place

# the last gate of each changed next state stands beside its register
foreach {cell name} {u_read_data_0 u_core.u_registers.rd_data[0] u_read_data_1 u_core.u_registers.rd_data[1]
  u_read_data_8 u_core.u_registers.rd_data[8] u_accept u_core.u_moments.accept} {
  set inst [$block findInst eco1_$cell]
  if {$inst eq "NULL"} {
    error "the patch has no cell $cell"
  }
  set place(eco1_$cell) [[register $name] getLocation]
  set patch_insts [lsearch -all -inline -not -exact $patch_insts $inst]
}
set inst [$block findInst eco1_u_take]
if {$inst eq "NULL"} {
  error "the patch has no cell u_take"
}
set place(eco1_u_take) $take_place
set patch_insts [lsearch -all -inline -not -exact $patch_insts $inst]
# Each net pulls a cell towards the mean of its other pins, and a 1.0 net towards its driver alone.
# The SPI write data and address and the window register change only on a register write, so their
# wires may be long, and their nets pull with a quarter of the weight. Pulled equally, the window
# compare spread over 350 um between the count and the registers and missed setup by 0.66 ns at
# placement (run eco1-10).
set static_nets [dict create]
dict for {name net} $taps {
  if {[regexp {^(write_data|write_address|moment_window)\[} $name]} {
    dict set static_nets [$net getName] 1
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $patch_insts {
    set sum_x 0.0
    set sum_y 0.0
    set weights 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set others {}
      if {![string match eco1_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
        set others [list [$net getFirstOutput]]
      } else {
        set others [$net getITerms]
      }
      set net_x 0.0
      set net_y 0.0
      set count 0
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[info exists place($other_name)]} {
          if {$place($other_name) eq {}} continue
          lassign $place($other_name) x y
        } else {
          lassign [iterm_point $other] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
      if {$count == 0} continue
      set weight [expr {[dict exists $static_nets [$net getName]] ? 0.25 : 1.0}]
      set sum_x [expr {$sum_x + $weight * $net_x / $count}]
      set sum_y [expr {$sum_y + $weight * $net_y / $count}]
      set weights [expr {$weights + $weight}]
    }
    if {$weights > 0} {
      set place([$inst getName]) [list [expr {round($sum_x / $weights)}] [expr {round($sum_y / $weights)}]]
    }
  }
}

set added [concat $added $tap_buffers]
foreach inst $added {
  lassign $place([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new_cells $added
global_route -end_incremental -congestion_report_file $stage_dir/insert_congestion.rpt

# Design rules and setup of the patch, with global routing parasitics at the slow corner. Every 1.0 cell
# and net is held, so that only patch cells are sized and only patch nets are buffered. Without this
# the window decode drove its long wires from single-drive gates, with edges up to 2.4 ns, and the
# snapshot decision missed setup by 1.754 ns (run eco1-9). The global router takes the patch's nets
# around the 1.0 wires, up to four times their half perimeter, so placement parasitics read the
# decision 3.4 ns better than the routed wires did (run eco1-10). Legalization moves the cells that the
# repair sized or added, so the repair and the legalization are repeated. As in the 1.0 flow, the
# resizer routes each net that it changes as it goes, outside an incremental session, and works to
# the 1.0 flow's margin of 0.3 ns at global routing.
set ::clock_tree_built 1
apply_constraints $::env(SDC)
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins eco1_u_accept/X] -format full -digits 3 > $stage_dir/accept_before.txt

proc repair_patch {round} {
  global added
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 1
  }
  foreach inst $added {
    $inst setDoNotTouch 0
  }

  # The resizer cannot buffer ahead of a held load (RSZ-3006), so the 1.0 loads of patch nets stay
  # free and any size it gives them is taken back below.
  foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]]} {
      $net setDoNotTouch 1
      continue
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin 0.3 -max_passes 200 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # the repair's own buffers and nets take the patch's prefix, which later stages go by
  set repaired {}
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      set name eco1_repair_${round}_$count
      $inst rename $name
      foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $output ne "NULL" && ![string match eco1_* [$output getName]]} {
          $output rename ${name}_net
        }
      }
      incr count
      lappend repaired $inst
      lappend added $inst
    } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      if {[lsearch -exact $added $inst] < 0} {
        puts "1.0 cell [$inst getName] back from [[$inst getMaster] getName] to [dict get $masters [$inst getName]]"
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
        continue
      }
      lappend repaired $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match eco1_* [$net getName]] || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[string match eco1_repair_* [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match eco1_* [[$driver getInst] getName]]} {
          error "the repair buffered the 1.0 net [$net getName]"
        }
      }
    }
  }
  puts "repair round $round: patch cells sized or added [llength $repaired], of them new $count"
  global_route -start_incremental
  legalize_new_cells $repaired
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair round %d: setup wns %.3f ns after legalization" $round [worst_slack -max]]
  return [llength $repaired]
}
for {set round 1} {$round <= 3} {incr round} {
  if {[repair_patch $round] == 0} break
}
report_checks -path_delay max -through [get_pins eco1_u_accept/X] -format full -digits 3 > $stage_dir/accept_after.txt
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $stage_dir/setup_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
set file [open $stage_dir/added.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
puts "cells added: [llength $added]"
write_db $::env(OUTPUT)
