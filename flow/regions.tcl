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
