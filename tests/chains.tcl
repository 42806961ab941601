read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(DATABASE)]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $port]]
  }
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  return [$bterm getNet]
}

# net on the core side of the pad that serves a port
proc core_net {port} {
  foreach iterm [[port_net $port] getITerms] {
    if {![string match sg13g2_IOPad* [master_of $iterm]]} continue
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getBTerms] eq ""} {
        return $net
      }
    }
  }
  error "no pad serves port $port"
}

# inputs reached from a net, through the buffers and delay cells that repair adds
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [master_of $iterm]]} {
      set found [concat $found [buffered [[$iterm getInst] findITerm X]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc buffered {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? {} : [loads $net]}]
}

# group of a flop, from its clock traced back through the tree to a group mux
proc clock_group {net} {
  global group_of
  if {[info exists group_of($net)]} {
    return $group_of($net)
  }
  set group -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {u_mux_group(\d)\.} [$inst getName] -> group]} break

    # The bank and capture branches hang on the trunk, which carries the undelayed root that group
    # 0's mux selects in both modes, so a flop reached from the pad alone is in group 0.
    if {[string match sg13g2_IOPad* [master_of $iterm]]} {
      set group 0
      break
    }
    switch -glob [master_of $iterm] {
      sg13g2_mux2_* { set input A1 }
      sg13g2_*lgcp_* { set input CLK }
      default { set input A }
    }
    set input [$inst findITerm $input]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set group [clock_group [$input getNet]]
    }
  }
  set group_of($net) $group
  return $group
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# chains, traced from each scan in pad through SCD and Q to the test mux of its scan out pad
set chain_file [open $out_dir/chains.txt w]
puts $chain_file [format "%-5s %-5s %6s  %-16s %-10s  %s  %s" chain group length scan_in scan_out first last]
set traced 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in "strobe_sample\[$chain\]"
  set flops {}
  set groups {}
  set scan_out ""
  set net [core_net $scan_in]
  while {$scan_out eq "" && [llength $flops] <= $scan_flops} {
    set next ""
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        set next $inst
      } elseif {$pin eq "A1" && [string match sg13g2_mux2_* [master_of $iterm]]} {
        foreach pad_pin [buffered [$inst findITerm X]] {
          if {[string match sg13g2_IOPadOut* [master_of $pad_pin]]} {
            set scan_out [plain [[lindex [[[[$pad_pin getInst] findITerm pad] getNet] getBTerms] 0] getName]]
          }
        }
      }
    }
    if {$scan_out ne ""} break
    if {$next eq ""} {
      fail "chain $chain stops at net [plain [$net getName]] after [llength $flops] flops"
      break
    }
    lappend flops $next
    set group [clock_group [[$next findITerm CLK] getNet]]
    if {$group ni $groups} {
      lappend groups $group
    }
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $flops] > $scan_flops} {
    fail "chain $chain loops"
    continue
  }
  if {[llength $flops] == 0} continue
  if {$scan_out ne "rd_data\[$chain\]"} {
    fail "chain $chain from $scan_in ends at [expr {$scan_out eq "" ? "no port" : $scan_out}], planned rd_data\[$chain\]"
  }
  if {$groups ne [expr {$chain / 2}]} {
    fail "chain $chain has flops clocked by groups {$groups}, planned [expr {$chain / 2}]"
  }
  incr traced [llength $flops]
  puts $chain_file [format "%-5d %-5s %6d  %-16s %-10s  %s  %s" $chain [join $groups ,] [llength $flops] \
    $scan_in $scan_out [plain [[lindex $flops 0] getName]] [plain [[lindex $flops end] getName]]]
}
close $chain_file
puts [read [open $out_dir/chains.txt]]
if {$traced != $scan_flops} {
  fail "chains hold $traced flops of $scan_flops scan flops"
}

# pins, one line for each bond pad at its centre
proc edge_of {box} {
  global die
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $least} {
      set nearest $edge
      set least $distance
    }
  }
  return $nearest
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

set die [$block getDieArea]
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  } elseif {[$inst findITerm pad] ne "NULL" && [[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}

set rows {}
foreach bond $bond_pads {
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL" || [$net getBTerms] eq ""} {
    fail "bond pad [$bond getName] reaches no chip pin"
    continue
  }
  lassign [centre [$bond getBBox]] x y
  set pad ""
  foreach inst $pads {
    lassign [centre [$inst getBBox]] pad_x pad_y
    set distance [expr {hypot($pad_x - $x, $pad_y - $y)}]
    if {$pad eq "" || $distance < $nearest} {
      set pad $inst
      set nearest $distance
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set name [plain [$bterm getName]]
  set direction [string tolower [expr {[$net getSigType] eq "SIGNAL" ? [$bterm getIoType] : [$net getSigType]}]]
  set edge [edge_of [$bond getBBox]]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along $name $direction [[$pad getMaster] getName] $x $y]
}

set pin_file [open $out_dir/pins.txt w]
puts $pin_file [format "%-18s %-7s %-20s %-6s %9s %9s" pin dir pad_cell edge x_um y_um]
set counts [dict create]
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  lassign $row edge along name direction cell x y
  puts $pin_file [format "%-18s %-7s %-20s %-6s %9.1f %9.1f" $name $direction $cell $edge $x $y]
  dict incr counts $edge
}
close $pin_file
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
puts "pins: [llength $rows] bond pads ($counts), $signal_pins signal ports"
if {[llength $rows] != 76} {
  fail "[llength $rows] bond pads reach chip pins, planned 76"
}

if {$failures} {
  puts "chain and pin description: $failures failures"
  exit 1
}
puts "chain and pin description: $out_dir/chains.txt, $out_dir/pins.txt"
