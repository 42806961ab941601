# database terminal of an STA pin, whose name may carry escaped brackets in the database
proc pin_iterm {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  return $iterm
}

# each signal net's cells, with their masters and places, so that an ECO can find the nets it touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_net_signatures {file_name} {
  set file [open $file_name w]
  puts $file [net_signatures]
  close $file
}

# Every net whose cells changed, moved or came in since the signatures were written loses its wires,
# so that the router takes it again.
proc unroute_changed_nets {file_name} {
  set file [open $file_name]
  set before [read $file]
  close $file
  set block [ord::get_db_block]
  set unrouted 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
  }
  puts "nets to route again: $unrouted"
  return $unrouted
}

# a cell of the same function with about four times the drive, if the library has one
proc larger_cell {cell} {
  global dont_use_cells
  if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
    return ""
  }
  foreach next [list [expr {4 * $size}] [expr {2 * $size}] [expr {8 * $size}]] {
    set name ${base}_$next
    if {![llength [get_lib_cells -quiet */$name]]} continue
    if {[llength [lmap pattern $dont_use_cells {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
    return $name
  }
  return ""
}

# drivers of the pins that the design-rule report lists
proc electrical_drivers {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

# A weak cell at the end of a long route gives edges of 2 to 4 ns at the slow corner, which set the
# worst setup paths and the slew misses. Such a driver is sized up where the library allows, or else
# gets a buffer beside it. That shortens hold paths through it too, so the driver is left alone where,
# at either corner, its hold slack would not cover its present stage delay less the 0.45 ns (slow) or
# 0.15 ns (fast) that the stronger stage still takes. A register output starts its path, which then
# gives no stage delay, so it is left alone unless an estimate of that delay is passed.
proc hold_margin {pin {register_delay ""}} {
  set name [get_full_name $pin]
  set margin inf
  foreach corner {slow fast} remaining {0.45 0.15} {
    set path [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
    if {$path eq ""} continue
    set points [get_property $path points]
    set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $name]
    if {$index < 0 || $index + 1 >= [llength $points] || ($index == 0 && $register_delay eq "")} {
      return -inf
    }
    if {$index == 0} {
      set delay $register_delay
    } else {
      set delay [expr {[get_property [lindex $points $index+1] arrival] - [get_property [lindex $points $index-1] arrival]}]
    }
    set margin [expr {min($margin, [get_property $path slack] - ($delay - $remaining))}]
  }
  return $margin
}

# loads more than 150 um from the driver move behind a sg13g2_buf_8 beside it
proc split_far_loads {iterm name} {
  set net [$iterm getNet]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set far {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [lrange [$load getAvgXY] 1 2] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > 150000} {
      lappend far "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $far -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name $name
  puts "buffer $name ahead of [llength $far] far loads of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return 1
}

# Outputs with an edge of at least min_edge on a path within window of failing, and every driver of a
# design-rule miss, are sized up or buffered where hold allows. register_share estimates a register's
# own stage delay as that share of its edge, and 0 leaves registers alone.
proc strengthen_drivers {report min_edge window register_share prefix} {
  set electrical [electrical_drivers $report]

  # A register that misses its design rules keeps its near loads, whose hold is short, and drives
  # the far ones through a buffer beside it, since a stronger register would speed those near paths.
  set split_drivers {}
  foreach name $electrical {
    set iterm [pin_iterm [get_pins $name]]
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    if {[split_far_loads $iterm ${prefix}_split[llength $split_drivers]]} {
      lappend split_drivers $name
    }
  }
  puts "register outputs with far loads split off: [llength $split_drivers]"

  set candidates {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set name [get_full_name $pin]
    if {$name in $split_drivers} continue

    # A design-rule miss counts whatever the edge, since the bank pins' limit is 0.6 ns (run clean-4).
    if {$name ni $electrical && ($slew < $min_edge || [get_property $pin slack_max] > $window)} continue
    set inst [lindex [get_cells -of_objects $pin] 0]
    set cell [get_name [get_property $inst liberty_cell]]
    if {[string match sg13g2_IOPad* $cell] || [regexp {^(clkbuf_|clock_|shift_clock|u_core\.u_clocking\.)} $name]} continue
    set register_delay [expr {$register_share > 0 ? $register_share * $slew : ""}]
    lappend candidates [list $pin $slew $cell [hold_margin $pin $register_delay]]
  }
  puts "slow drivers on failing paths or design-rule misses: [llength $candidates]"

  set sized 0
  set buffered 0
  set held 0
  foreach candidate $candidates {
    lassign $candidate pin slew cell margin
    set name [get_full_name $pin]
    if {$margin < 0.05} {
      puts [format "left alone, hold margin %.3f ns, edge %.3f ns: %s" $margin $slew $name]
      incr held
      continue
    }
    set inst [lindex [get_cells -of_objects $pin] 0]
    set larger [larger_cell $cell]
    if {$larger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts [format "%s to %s, edge %.3f ns: %s" $cell $larger $slew $name]
      incr sized
      continue
    }
    set location [lrange [[pin_iterm $pin] getAvgXY] 1 2]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
      -location [lmap value $location {expr {$value / 1000.0}}] -buffer_name ${prefix}_$buffered -net_name ${prefix}_$buffered
    puts [format "buffer %s_%d after %s, edge %.3f ns: %s" $prefix $buffered $cell $slew $name]
    incr buffered
  }
  puts "drivers sized up: $sized, buffered: $buffered, left for hold: $held"
}
