source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_verilog $::env(INPUT)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core for 53% utilization of the area that the banks and their halos leave, die from the core,
# its supply ring and the pad ring
set die_width 2880
set die_height 2170
set core_width 2080
set core_height 1370
set core_x [expr {($die_width - $core_width) / 2.0}]
set core_y [expr {($die_height - $core_height) / 2.0}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# pad ring
proc supply_pad {kind edge index} {
  set masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $masters $kind]
        && [string match "*_${edge}${index}" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $kind pad for edge $edge index $index, found [llength $found]"
  }
  return [lindex $found 0]
}

proc bus {name high low} {
  set ports {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc bus_up {name low high} {
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc pads {entries} {
  set names {}
  foreach entry $entries {
    if {[llength $entry] == 3} {
      lappend names [supply_pad {*}$entry]
    } else {
      lappend names [pad_of $entry]
    }
  }
  return $names
}

# north left to right, supplies between the I and Q buses
set north [concat [bus strobe_i 11 0] [list {vdd n 0} {vss n 0}] [bus strobe_q 11 0]]

# west bottom to top, strobe clock and valid nearest the FIFO at the north west
set west [concat [bus_up strobe_sample 0 6] [list {vdd w 0} {vss w 0}] [bus_up strobe_sample 7 13] \
  [list strobe_valid strobe_clk]]

# south left to right, clock next to the south west corner
set south [list clk {vdd s 0} {vss s 0} rst_n arm done test_mode scan_en {iovdd s 0} {iovss s 0} \
  spi_sck spi_cs_n spi_mosi spi_miso {vdd s 1} {vss s 1}]

# east bottom to top, rd_clk inside the data bus so that its pad matches theirs
set east [concat [list {iovdd e 0} {iovss e 0} {vdd e 0}] [bus_up rd_data 0 3] [list rd_clk rd_valid] \
  [bus_up rd_data 4 7] [list {vss e 0} {iovdd e 1} {iovss e 1}]]

set io_length 180
set io_sealring_offset 70
set bondpad_size 70
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $io_sealring_offset}]

place_pads -row IO_NORTH [pads $north]
place_pads -row IO_WEST [pads $west]
place_pads -row IO_SOUTH [pads $south]
place_pads -row IO_EAST [pads $east]
place_corners sg13g2_Corner

# filler between every pair of pads, since some supply pads break the rules where they abut
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows


# banks: two columns of two facing pairs, with the spine between the columns
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo 20.0
set channel 100.0
set spine 250.0
set south_strip 105.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected eight $sram_master banks, found [llength $banks]"
}
set master [[ord::get_db] findMaster $sram_master]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

proc snap {value origin pitch rounding} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]]
  return [expr {$origin + $pitch * $steps}]
}

set margin [expr {($core_x1 - $core_x0 - 2 * $bank_width - $spine) / 2.0}]
set column_x [list \
  [snap [expr {$core_x0 + $margin}] $core_x0 $site_width floor] \
  [snap [expr {$core_x1 - $margin - $bank_width}] $core_x0 $site_width ceil]]

# the pairs stack on the south strip, back to back across one halo, and the north strip takes the rest
set lower_pair_y [snap [expr {$core_y0 + $south_strip + $halo}] $core_y0 $row_height ceil]
set upper_pair_y [snap [expr {$lower_pair_y + 2 * $bank_height + $channel + 2 * $halo}] $core_y0 $row_height ceil]

set index 0
foreach x $column_x {
  foreach pair_y [list $lower_pair_y $upper_pair_y] {
    set lower [lindex $banks $index]
    set upper [lindex $banks [expr {$index + 1}]]
    set upper_y [snap [expr {$pair_y + $bank_height + $channel}] $core_y0 $row_height ceil]
    place_macro -macro_name $lower -location [list $x $pair_y] -orientation MX -exact
    place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
    incr index 2
  }
}

# no rows under the banks and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# scan flops: every flop becomes its scan twin with SE on scan_en and SD on its own Q until stitched
proc pad_core_net {port} {
  set block [ord::get_db_block]
  set pad [$block findInst [pad_of $port]]
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$net getBTerms] eq ""} {
      return $net
    }
  }
  error "pad of $port has no core side net"
}
set scan_enable [pad_core_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
puts "scan flops: $swapped"
global_connect
check_macros

write_db $::env(OUTPUT)
