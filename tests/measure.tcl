set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um2 {area} {
  global dbu
  return [expr {$area / (double($dbu) * $dbu)}]
}

# area covered by a set of boxes, overlaps counted once
proc union_area {boxes} {
  set edges_x {}
  set edges_y {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges_x $x0 $x1
    lappend edges_y $y0 $y1
  }
  set edges_x [lsort -integer -unique $edges_x]
  set edges_y [lsort -integer -unique $edges_y]
  set area 0.0
  foreach x [lrange $edges_x 0 end-1] next_x [lrange $edges_x 1 end] {
    foreach y [lrange $edges_y 0 end-1] next_y [lrange $edges_y 1 end] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set area [expr {$area + double($next_x - $x) * ($next_y - $y)}]
          break
        }
      }
    }
  }
  return $area
}

# utilization of the core left free by the banks and their halos
set core [$block getCoreArea]
set halo [expr {20 * $dbu}]
set blocked {}
set macros 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    incr macros
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set blocked_area [union_area $blocked]
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$macros != 8} {
  fail "$macros banks in the core, planned 8"
}
puts [format "core:        %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [um2 $core_area]]
puts [format "banks:       %d with 20 um halos, %.0f um2" $macros [um2 $blocked_area]]
puts [format "free:        %.0f um2" [um2 $free_area]]
puts [format "cells:       %d, %.0f um2 (fill and decap left out)" $cells [um2 $cell_area]]
puts [format "utilization: %.1f%% of the free core, target 53%%" $utilization]

# what each step of the flow added, by the names its cells take
set kinds {
  {clock tree} {^(clock_|clkbuf_|shift_clock|bank_clock|capture_clock)}
  {hold padding} {^(hold|eco_shift_hold|eco2_shift_hold|readout_hold)}
  {antenna diodes} {^ANTENNA_}
  {repair buffers} {^(fanout|wire|load_slew|rebuffer|split|eco_drive|eco2_drive|pad_buffer|readout_reset)}
}
set kind_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set kind logic
  foreach {name pattern} $kinds {
    if {[regexp $pattern [$inst getName]]} {
      set kind $name
      break
    }
  }
  dict incr kind_count $kind
  if {![dict exists $kind_area $kind]} {
    dict set kind_area $kind 0.0
  }
  dict set kind_area $kind [expr {[dict get $kind_area $kind] + double([$master getWidth]) * [$master getHeight]}]
}
foreach kind [concat logic [dict keys $kinds]] {
  if {![dict exists $kind_area $kind]} continue
  puts [format "  %-15s %6d cells, %7.0f um2, %4.1f%% of the free core" $kind [dict get $kind_count $kind] \
    [um2 [dict get $kind_area $kind]] [expr {100.0 * [dict get $kind_area $kind] / $free_area}]]
}

# chain balance, from the chain description beside the database
set lengths {}
set chain_file [file join [file dirname $database] chains.txt]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  gets $file
  while {[gets $file line] >= 0} {
    lappend lengths [lindex $line 2]
  }
  close $file
}
if {[llength $lengths] != 8} {
  fail "$chain_file describes [llength $lengths] chains, planned 8"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts [format "chains:      %d to %d flops, the longest %.1f%% longer than the shortest, limit 5%%" $shortest $longest $spread]
  if {$spread > 5.0} {
    fail [format "chains differ by %.1f%%" $spread]
  }
}

if {$failures} {
  puts "measurements: $failures failures"
  exit 1
}
puts "measurements: passed"
