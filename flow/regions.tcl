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

proc row_area_in {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

# region of each cell, by instance path
proc region_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core"} {
    return ""
  }
  switch -glob -- [lindex $parts 1] {
    u_fifo { return fifo }
    u_iq_correct { return iq_correct }
    u_moments { return moments }
    u_cordic { return cordic }
    u_unwrap { return unwrap }
    u_store {
      if {[regexp {^u_bank(\d)$} [lindex $parts 2] -> bank]} {
        return bank$bank
      }
      return store
    }
    u_readout - u_mux_rd_data* { return readout }
    u_clocking {
      switch -glob -- [lindex $parts 2] {
        rd_divider* - u_rd_invert - u_mux_port { return readout }
        u_mux_strobe { return fifo }
        u_mux_group* - u_delay* { return "" }
      }
      return south_strip
    }
  }
  return south_strip
}

# Fences for global placement, sized from their members' cell area. The store takes the foot of the
# spine and the unwrap the rest of it, with a neck into the north strip straight above the spine when
# the spine is too short for it. The north strip is then laid out along the data flow from the west
# end: FIFO, I/Q correction, CORDIC across the neck, moments.
proc fence_units {fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [plan_regions]

  set members [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
    set region [region_of [$inst getName]]
    if {$region ne ""} {
      dict lappend members $region $inst
    }
  }
  set area [dict create]
  dict for {region insts} $members {
    dict set area $region [member_area $insts]
  }

  # The spine's rows level with each channel go to that channel's capture and bank select logic, half
  # to each column. The store and then the unwrap take the rest of the spine from its foot upwards.
  set spine [clip_to_rows [lindex [dict get $regions spine] 0]]
  lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
  set spine_width [expr {[row_area_in $spine] / ($spine_y1 - $spine_y0)}]
  set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
  set band_margin [expr {25 * $dbu}]
  set bands {}
  foreach channel [dict get $regions channels] {
    lappend bands [list [expr {[lindex $channel 1] - $band_margin}] [expr {[lindex $channel 3] + $band_margin}]]
  }
  set intervals {}
  set y $spine_y0
  foreach band [lsort -unique -integer -index 0 $bands] {
    lassign $band band_y0 band_y1
    if {$band_y0 > $y} {
      lappend intervals [list $y $band_y0]
    }
    set y [expr {max($y, $band_y1)}]
  }
  if {$y < $spine_y1} {
    lappend intervals [list $y $spine_y1]
  }

  # one fill for the spine and the north strip together, no lower than asked, since the unwrap's neck
  # moves area from one to the other
  lassign [clip_to_rows [lindex [dict get $regions north_strip] 0]] north_x0 north_y0 north_x1 north_y1
  set free_height 0
  foreach interval $intervals {
    set free_height [expr {$free_height + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set demand 0.0
  foreach unit {store unwrap fifo iq_correct cordic moments} {
    set demand [expr {$demand + [dict get $area $unit]}]
  }
  set supply [expr {$spine_width * $free_height + [row_area_in [list $north_x0 $north_y0 $north_x1 $north_y1]]}]
  set fill [expr {max($fill, $demand / $supply)}]
  puts [format "fences: spine and north strip filled to %.0f%%" [expr {100 * $fill}]]

  set store_height [expr {round([dict get $area store] / $fill / $spine_width)}]
  set store_boxes {}
  set unwrap_boxes {}
  set unwrap_height 0
  foreach interval $intervals {
    lassign $interval y0 y1
    if {$store_height > 0} {
      set top [expr {min($y1, $y0 + $store_height)}]
      lappend store_boxes [list $spine_x0 $y0 $spine_x1 $top]
      set store_height [expr {$store_height - ($top - $y0)}]
      set y0 $top
    }
    if {$y1 > $y0} {
      lappend unwrap_boxes [list $spine_x0 $y0 $spine_x1 $y1]
      set unwrap_height [expr {$unwrap_height + $y1 - $y0}]
    }
  }
  set boxes [dict create store $store_boxes]
  set left [expr {[dict get $area unwrap] / $fill - $spine_width * $unwrap_height}]

  # neck of the unwrap, centred on the spine
  set north_height [expr {$north_y1 - $north_y0}]
  set middle [expr {($spine_x0 + $spine_x1) / 2}]
  set neck_width [expr {$left > 0 ? round($left / $north_height) : 0}]
  set neck_x0 [expr {$middle - $neck_width / 2}]
  set neck_x1 [expr {$neck_x0 + $neck_width}]
  if {$neck_width > 0} {
    lappend unwrap_boxes [list $neck_x0 $north_y0 $neck_x1 $north_y1]
  }
  dict set boxes unwrap $unwrap_boxes

  # north strip units share what the neck leaves at one fill
  set units {fifo iq_correct cordic moments}
  set unit_area 0.0
  foreach unit $units {
    set unit_area [expr {$unit_area + [dict get $area $unit]}]
  }
  set free_width [expr {$north_x1 - $north_x0 - $neck_width}]
  set x $north_x0
  foreach unit $units {
    set width [expr {round([dict get $area $unit] / $unit_area * $free_width)}]
    if {$unit eq [lindex $units end]} {
      set width [expr {$north_x1 - $x - ($x < $neck_x0 ? $neck_width : 0)}]
    }
    set unit_boxes {}
    if {$x < $neck_x0 && $x + $width > $neck_x0} {
      lappend unit_boxes [list $x $north_y0 $neck_x0 $north_y1]
      set width [expr {$width - ($neck_x0 - $x)}]
      set x $neck_x1
    } elseif {$x == $neck_x0} {
      set x $neck_x1
    }
    lappend unit_boxes [list $x $north_y0 [expr {$x + $width}] $north_y1]
    set x [expr {$x + $width}]
    dict set boxes $unit $unit_boxes
  }

  dict set boxes south_strip [list [clip_to_rows [lindex [dict get $regions south_strip] 0]]]

  # capture logic in the channel that its bank faces, shared by the two banks of a pair
  set channel_of [dict create]
  foreach channel [dict get $regions channels] {
    lassign $channel x0 y0 x1 y1
    set pair {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] == $x0 && ([$box yMax] == $y0 || [$box yMin] == $y1)
          && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
        lappend pair $bank
      }
    }
    set name channel_[join [lsort $pair] ""]
    set band_y0 [expr {$y0 - $band_margin}]
    set band_y1 [expr {$y1 + $band_margin}]
    if {$x0 < $spine_middle} {
      set band [list $spine_x0 $band_y0 $spine_middle $band_y1]
    } else {
      set band [list $spine_middle $band_y0 $spine_x1 $band_y1]
    }
    dict set boxes $name [list [clip_to_rows $channel] $band]
    foreach bank $pair {
      foreach inst [dict get $members bank$bank] {
        dict lappend members $name $inst
      }
      dict unset members bank$bank
    }
  }

  # readout in the east margin, centred on the rd_clk pad
  lassign [clip_to_rows [lindex [dict get $regions east_margin] 0]] east_x0 east_y0 east_x1 east_y1
  set pad [[$block findInst [pad_of rd_clk]] getBBox]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set readout_height [expr {round([member_area [dict get $members readout]] / $fill / ($east_x1 - $east_x0))}]
  set readout_y0 [expr {max($east_y0, $pad_y - $readout_height / 2)}]
  dict set boxes readout [list [list $east_x0 $readout_y0 $east_x1 [expr {min($east_y1, $readout_y0 + $readout_height)}]]]

  set fences {}
  dict for {name region_boxes} $boxes {
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType INCLUSIVE
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBox_create $fence $x0 $y0 $x1 $y1
      }
    }
    set group [odb::dbGroup_create $fence $name]
    foreach inst [dict get $members $name] {
      $group addInst $inst
    }
    lappend fences $group
    puts [format "fence %-12s %6d cells %8.0f um2 in %s" $name [llength [dict get $members $name]] \
      [expr {[member_area [dict get $members $name]] / $dbu / $dbu}] \
      [join [lmap box $region_boxes {format "(%.0f %.0f %.0f %.0f)" {*}[lmap v $box {expr {$v / double($dbu)}}]}] " "]]
  }
  return $fences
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
