# A new cell takes the nearest run of fill cells in a row that is wide enough for it, and the fill
# cells under it are taken out. No other cell moves, and the sites left over are filled again after
# routing.
proc legalize_new_cells {added} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
  }
  set fill [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
  dict for {y cells} $fill {
    dict set fill $y [lsort -integer -index 0 $cells]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set removed 0
  foreach inst $added {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set best {}
    set best_cost inf
    foreach y [lsort -command [list nearer $target_y] $row_ys] {
      if {abs($y - $target_y) >= $best_cost} break
      if {![dict exists $fill $y]} continue
      set run_start ""
      foreach cell [concat [dict get $fill $y] {{-1 -1 {}}}] {
        lassign $cell left right
        if {$run_start ne "" && $left == $run_end} {
          set run_end $right
          continue
        }
        if {$run_start ne "" && $run_end - $run_start >= $width} {
          set x [expr {min(max($target_x - $width / 2, $run_start), $run_end - $width)}]
          set x [expr {$run_start + (($x - $run_start) / $site) * $site}]
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y]
          }
        }
        set run_start $left
        set run_end $right
      }
    }
    if {$best eq {}} {
      error "no room for [$inst getName]"
    }
    lassign $best x y
    set kept {}
    foreach cell [dict get $fill $y] {
      lassign $cell left right name
      if {$right > $x && $left < $x + $width} {
        odb::dbInst_destroy [$block findInst $name]
        incr removed
      } else {
        lappend kept $cell
      }
    }
    dict set fill $y $kept
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "fill cells taken out: $removed"
  check_placement -verbose
}

proc nearer {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

# cells held by name, since fill among them may be taken out meanwhile
proc hold_placed_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
  return $held
}

proc release_cells {held} {
  set block [ord::get_db_block]
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every net whose cells changed, moved or came in since the signatures were written, and every net
# released from holding, loses its wires and is reconnected pin by pin, so that the incremental global
# router, which takes only the nets that change in its own session, routes it again. Its name goes to
# the list of nets that the detailed router takes.
proc list_changed_nets {file_name released_name list_name} {
  set file [open $file_name]
  set before [read $file]
  close $file
  set released [dict create]
  if {[file exists $released_name]} {
    set file [open $released_name]
    foreach name [split [read $file] \n] {
      if {$name ne ""} {
        dict set released $name 1
      }
    }
    close $file
  }
  set block [ord::get_db_block]
  set list [open $list_name w]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $released $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    puts $list $name
    incr changed
  }
  close $list
  puts "nets to route again: $changed"
}

# A held net keeps its shapes as special wires, which the routers take as fixed, so that only the
# changed nets are routed and no other wire moves to make room for them (in run clean-9 the detailed
# router moved the wires of 472 nets that the ECO had not touched). Segments end at their points plus
# the given extension, or half the wire width where none is given, as in DEF.
proc hold_net {name segments vias patches} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {layer_name x1 y1 extension1 x2 y2 extension2} $segments {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    if {$extension1 < 0} {
      set extension1 $half
    }
    if {$extension2 < 0} {
      set extension2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
      lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
    }
    if {$y1 == $y2} {
      odb::dbSBox_create $swire $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
        [expr {$x2 + $extension2}] [expr {$y2 + $half}] NONE
    } else {
      odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
        [expr {$x2 + $half}] [expr {$y2 + $extension2}] NONE
    }
  }
  foreach {via_name x y} $vias {
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
      set via [$block findVia $via_name]
    }
    if {$via eq "NULL"} {
      error "via $via_name of held net $name is not defined"
    }
    odb::dbSBox_create $swire $via $x $y NONE
  }
  foreach {layer_name x1 y1 x2 y2} $patches {
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
  }
  $net setSpecial
}

# Detailed routing of the nets that are not held, along the guides of the incremental global route,
# then diodes where the router left antenna violations, then fill in the sites left free. A global
# route in this session would not see the held wires, which it does not count as used, and its guides
# ran through full gcells, where the detailed router left 1,624 violations after five iterations.
# A pass with fewer iterations stops where violations are left, and the held nets in them are then
# released for the next pass.
proc route_changed_nets {name iterations} {
  global stage_dir
  read_guides $stage_dir/${name}_changed.guide
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $stage_dir/${name}_drc.rpt -droute_end_iter $iterations -verbose 1
  if {$iterations < 64 && [file size $stage_dir/${name}_drc.rpt] > 0} {
    return 0
  }

  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $stage_dir/${name}_antenna_$round.rpt]
    puts "antenna violations before repair round $round: $violations"
    if {$violations == 0} break

    # Diodes cannot be legalized among fill cells (DPL-0036), so the fill goes for this case, and
    # every other cell is held in place.
    if {$round == 1} {
      remove_fillers
      set held [hold_placed_cells]
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {10 * $round}]
    detailed_route -output_drc $stage_dir/${name}_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  puts "antenna violations after routing: [check_antennas -report_file $stage_dir/${name}_antenna.rpt]"

  if {[info exists held]} {
    release_cells $held
  }
  filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  return 1
}
