# regions from the core and the placed banks, boxes in database units
proc plan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set halo [expr {20 * [$block getDbUnitsPerMicron]}]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  set left_x0 $core_x1
  set left_x1 $core_x0
  set right_x0 $core_x1
  set right_x1 $core_x0
  set bank_y0 $core_y1
  set bank_y1 $core_y0
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] < $middle} {
      set left_x0 [expr {min($left_x0, [$box xMin])}]
      set left_x1 [expr {max($left_x1, [$box xMax])}]
    } else {
      set right_x0 [expr {min($right_x0, [$box xMin])}]
      set right_x1 [expr {max($right_x1, [$box xMax])}]
    }
    set bank_y0 [expr {min($bank_y0, [$box yMin])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax])}]
  }
  set strip_y0 [expr {$bank_y0 - $halo}]
  set strip_y1 [expr {$bank_y1 + $halo}]

  set regions [dict create]
  dict set regions north_strip [list [list $core_x0 $strip_y1 $core_x1 $core_y1]]
  dict set regions south_strip [list [list $core_x0 $core_y0 $core_x1 $strip_y0]]
  dict set regions spine [list [list $left_x1 $strip_y0 $right_x0 $strip_y1]]
  dict set regions west_margin [list [list $core_x0 $strip_y0 $left_x0 $strip_y1]]
  dict set regions east_margin [list [list $right_x1 $strip_y0 $core_x1 $strip_y1]]

  # a channel lies between the facing edges of a mirrored bank and the upright bank above it
  set channels {}
  foreach lower $banks {
    if {[$lower getOrient] ne "MX"} continue
    set lower_box [$lower getBBox]
    foreach upper $banks {
      set upper_box [$upper getBBox]
      if {[$upper getOrient] eq "R0" && [$upper_box xMin] == [$lower_box xMin] && [$upper_box yMin] > [$lower_box yMax]
          && [$upper_box yMin] - [$lower_box yMax] < 2 * [$lower_box getDY]} {
        lappend channels [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
      }
    }
  }
  dict set regions channels $channels
  return $regions
}

# units planned in each region, by module
set region_units [dict create \
  north_strip {tbc_input_fifo tbc_iq_correct tbc_moments tbc_cordic} \
  spine {tbc_unwrap tbc_store} \
  channels {tbc_sram_bank} \
  south_strip {tbc_spi_slave tbc_registers tbc_mbist tbc_reset_sync tbc_clocking} \
  east_margin {tbc_readout} \
  west_margin {}]

proc member_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# the part of a box that rows cover, so that no fence reaches into a halo
proc clip_to_rows {box} {
  lassign $box x0 y0 x1 y1
  set clipped {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set left [expr {max($x0, [$row_box xMin])}]
    set right [expr {min($x1, [$row_box xMax])}]
    set bottom [expr {max($y0, [$row_box yMin])}]
    set top [expr {min($y1, [$row_box yMax])}]
    if {$right <= $left || $top <= $bottom} continue
    if {$clipped eq ""} {
      set clipped [list $left $bottom $right $top]
    } else {
      lassign $clipped cx0 cy0 cx1 cy1
      set clipped [list [expr {min($cx0, $left)}] [expr {min($cy0, $bottom)}] [expr {max($cx1, $right)}] [expr {max($cy1, $top)}]]
    }
  }
  return $clipped
}

# readout cells: the serializer, the rd_clk divider and the port multiplexers
proc is_readout {name} {
  return [regexp {^(u_core\.u_readout\.|u_mux_rd_data|u_core\.u_clocking\.(rd_divider|u_rd_invert|u_mux_port))} $name]
}

# The port registers and the rd_clk divider must sit beside the east pads, where the readout's
# data-to-clock mismatch is set, so the readout is the only unit held in a fence while the placer
# spreads the rest. The fence is centred on the rd_clk pad.
proc fence_readout {fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isFixed] && [is_readout [$inst getName]]} {
      lappend members $inst
    }
  }
  lassign [clip_to_rows [lindex [dict get [plan_regions] east_margin] 0]] x0 y0 x1 y1
  set pad [[$block findInst [pad_of rd_clk]] getBBox]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set height [expr {round([member_area $members] / $fill / ($x1 - $x0))}]
  set bottom [expr {max($y0, $pad_y - $height / 2)}]
  set top [expr {min($y1, $bottom + $height)}]

  set fence [odb::dbRegion_create $block readout]
  $fence setRegionType INCLUSIVE
  odb::dbBox_create $fence $x0 $bottom $x1 $top
  set group [odb::dbGroup_create $fence readout]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence readout: %d cells, %.0f um2 in (%.0f %.0f %.0f %.0f)" [llength $members] \
    [expr {[member_area $members] / $dbu / $dbu}] {*}[lmap v [list $x0 $bottom $x1 $top] {expr {$v / double($dbu)}}]]
  return [list $group]
}

proc remove_fences {groups} {
  foreach group $groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Each channel holds its pair's capture registers and bank drivers alone while the placer spreads
# the rest, so that no other logic in a channel needs routes across the banks above and below it.
proc fence_channels {} {
  set block [ord::get_db_block]
  set groups {}
  foreach channel [dict get [plan_regions] channels] {
    lassign $channel x0 y0 x1 y1
    set pair {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] == $x0 && ([$box yMax] == $y0 || [$box yMin] == $y1)
          && [regexp {u_bank(\d)\.} [$inst getName] -> bank]} {
        lappend pair $bank
      }
    }
    set name channel_[join [lsort $pair] ""]
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && ![$inst isFixed]
          && [regexp {^u_core\.u_store\.u_bank(\d)\.} [$inst getName] -> bank] && $bank in $pair} {
        lappend members $inst
      }
    }
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence {*}[clip_to_rows $channel]
    set group [odb::dbGroup_create $fence $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "fence %s: %d cells, %.0f um2" $name [llength $members] [expr {[member_area $members] / [$block getDbUnitsPerMicron] ** 2}]]
    lappend groups $group
  }
  return $groups
}

