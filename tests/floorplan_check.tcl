source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/regions.tcl
read_physical_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    lappend cells $inst
  }
}

# Regional utilization is cell area over the region's area, and over its rows outside the halos. The
# placer spreads all but the readout freely, so every region's rows are planned at the whole core's
# 53%, and none may exceed that by more than 10 points.
set planned {north_strip 53 spine 53 channels 53 south_strip 53 west_margin 53 east_margin 53}
set tolerance 10.0
set rows {}
foreach row [$block getRows] {
  lappend rows [box_of $row]
}
set regions [plan_regions]
set unit_cells [dict create]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# The plan holds placement to the regions' rows. A routed database also holds the tree, repair, hold
# and diode cells that come after placement, so its regions are reported and not judged.
if {$routed > 0} {
  puts "routed database: regions reported, judged at placement only"
}
set scale [expr {double($dbu) * $dbu}]
puts [format "%-12s %12s %12s %12s %8s %8s %8s" region area_um2 row_um2 cell_um2 util on_rows planned]
dict for {region boxes} $regions {
  set area 0.0
  set row_area 0.0
  set cell_area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set area [expr {$area + double($bx1 - $bx0) * ($by1 - $by0)}]
    foreach row $rows {
      set row_area [expr {$row_area + [overlap $box $row]}]
    }
    foreach inst $cells {
      lassign [box_of $inst] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set cell_area [expr {$cell_area + double($x1 - $x0) * ($y1 - $y0)}]
        dict set unit_cells [$inst getName] $region
      }
    }
  }
  set utilization [expr {$area > 0 ? 100.0 * $cell_area / $area : 0.0}]
  set on_rows [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  set plan [expr {[dict exists $planned $region] ? [dict get $planned $region] : ""}]
  puts [format "%-12s %12.0f %12.0f %12.0f %7.1f%% %7.1f%% %8s" $region [expr {$area / $scale}] [expr {$row_area / $scale}] \
    [expr {$cell_area / $scale}] $utilization $on_rows [expr {$plan eq "" ? "-" : "$plan%"}]]
  if {$plan ne "" && $on_rows > $plan + $tolerance && $routed == 0} {
    fail [format "%s fills %.1f%% of its rows, planned %s%% (%.0f points allowed)" $region $on_rows $plan $tolerance]
  }
}

# units in their regions, each cell counted in the innermost unit that holds it
puts [format "%-16s %-12s %8s %8s" unit region cells inside]
set unit_of [dict create]
dict for {region modules} $region_units {
  foreach module $modules {
    foreach path [unit_paths [list $module]] {
      dict set unit_of $path [list $module $region]
    }
  }
}
set unit_total [dict create]
set unit_inside [dict create]
foreach inst $cells {
  set name [$inst getName]
  set path [join [lrange [split $name .] 0 end-1] .]
  while {$path ne "" && ![dict exists $unit_of $path]} {
    set path [join [lrange [split $path .] 0 end-1] .]
  }
  if {$path eq ""} continue
  lassign [dict get $unit_of $path] module region
  dict incr unit_total $module
  if {[dict exists $unit_cells $name] && [dict get $unit_cells $name] eq $region} {
    dict incr unit_inside $module
  } else {
    dict incr unit_inside $module 0
  }
}
dict for {region modules} $region_units {
  foreach module $modules {
    if {![dict exists $unit_total $module]} continue
    set total [dict get $unit_total $module]
    puts [format "%-16s %-12s %8d %7.0f%%" $module $region $total [expr {100.0 * [dict get $unit_inside $module] / $total}]]
  }
}

# halos: no cell within 20 um of a bank
set halo [expr {20 * $dbu}]
set intruders 0
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach inst $cells {
    if {[overlap $keep_out [box_of $inst]] > 0} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within 20 um of [$macro getName]"
      }
    }
  }
}
puts "halos: $intruders cells inside"
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells inside halos"
}

# pad sides
set die [$block getDieArea]
proc edge_of {inst} {
  global die
  lassign [box_of $inst] x0 y0 x1 y1
  set distances [list \
    north [expr {[$die yMax] - $y1}] south [expr {$y0 - [$die yMin]}] \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}
set pad_edges {
  north {strobe_i* strobe_q*}
  west {strobe_sample* strobe_clk strobe_valid}
  south {clk rst_n arm done test_mode scan_en spi_sck spi_cs_n spi_mosi spi_miso}
  east {rd_clk rd_valid rd_data*}
}
set south_pads {}
set signal_pads 0
foreach bterm [$block getBTerms] {
  set port [string map {\\ ""} [$bterm getName]]
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    fail "port $port has no pad"
    continue
  }
  incr signal_pads
  set wanted ""
  dict for {edge patterns} $pad_edges {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set wanted $edge
      }
    }
  }
  set actual [edge_of $pad]
  if {$actual ne $wanted} {
    fail "pad of $port is on the $actual edge, planned $wanted"
  }
  if {$actual eq "south"} {
    lappend south_pads [list [lindex [box_of $pad] 0] $port]
  }
}
set supplies [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    dict incr supplies "$master [edge_of $inst]"
  }
}
set planned_supplies {
  "sg13g2_IOPadVdd north" 1 "sg13g2_IOPadVss north" 1 "sg13g2_IOPadVdd west" 1 "sg13g2_IOPadVss west" 1
  "sg13g2_IOPadVdd south" 2 "sg13g2_IOPadVss south" 2 "sg13g2_IOPadIOVdd south" 1 "sg13g2_IOPadIOVss south" 1
  "sg13g2_IOPadVdd east" 1 "sg13g2_IOPadVss east" 1 "sg13g2_IOPadIOVdd east" 2 "sg13g2_IOPadIOVss east" 2
}
dict for {key count} $planned_supplies {
  set found [expr {[dict exists $supplies $key] ? [dict get $supplies $key] : 0}]
  if {$found != $count} {
    fail "$found $key pads, planned $count"
  }
}
set first_south [lindex [lsort -integer -index 0 $south_pads] 0 1]
if {$first_south ne "clk"} {
  fail "the pad next to the south west corner is $first_south, planned clk"
}
puts "pads: $signal_pads signal pads checked, [tcl::mathop::+ {*}[dict values $supplies]] supply pads"

# banks: per column, mirrored below and upright above each channel
set columns [dict create]
foreach macro $macros {
  dict lappend columns [lindex [box_of $macro] 0] $macro
}
dict for {x members} $columns {
  set stacked {}
  foreach macro $members {
    lappend stacked [list [lindex [box_of $macro] 1] $macro]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $stacked] {
    set macro [lindex $entry 1]
    set wanted [expr {$index % 2 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $wanted} {
      fail "[$macro getName] is [$macro getOrient], planned $wanted as the [expr {$index % 2 ? "upper" : "lower"}] bank of its pair"
    }
    if {$index % 2} {
      set gap [um [expr {[lindex [box_of $macro] 1] - [lindex [box_of $below] 3]}]]
      if {$gap < 99.0 || $gap > 110.0} {
        fail "channel under [$macro getName] is [format %.1f $gap] um, planned 100"
      }
    }
    set below $macro
    incr index
  }
}
puts "banks: [llength $macros] in [dict size $columns] columns"

# routing layers
set tech [[ord::get_db] getTech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "signal routing: $bottom to $top"
if {$top ne "Metal5" || [$block getMinRoutingLayer] < 1} {
  fail "signal routing runs from $bottom to $top, planned within Metal1 to Metal5"
}

# A routed database's wires are read from the DEF written beside it, whose NETS section holds the
# signal and clock routing, since the database gives Tcl no layer of a wire's shapes.
if {$routed > 0} {
  set def [file rootname $::env(INPUT)].def
  if {![file exists $def]} {
    fail "$routed nets are routed, and there is no $def to read their layers from"
  } else {
    set file [open $def]
    set in_nets 0
    set net_name ""
    set layers [dict create]
    set high {}
    while {[gets $file line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
      }
      if {!$in_nets} continue
      if {[regexp {^END NETS} $line]} break
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net_name $name
      }
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        dict incr layers $layer
        if {[string match TopMetal* $layer] && $net_name ni $high} {
          lappend high $net_name
        }
      }
    }
    close $file
    if {!$in_nets} {
      fail "$def has no NETS section"
    }
    foreach name [lrange $high 0 9] {
      fail "net $name is routed above Metal5"
    }
    puts "routed wires: $routed nets, segments by layer [lsort -stride 2 -index 0 $layers]"
  }
}

# scan chains, traced from each scan in pad through SD and Q to a test mux
proc core_net {port} {
  set block [ord::get_db_block]
  set bterm [port_bterm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" && [$net getBTerms] eq ""} {
        return $net
      }
    }
  }
  return ""
}
# sinks of a net, looking through the buffers and delay cells that repair inserts
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [concat $found [sinks [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [core_net "strobe_sample\[$chain\]"]
  set length 0
  set ended 0
  while {$net ne "" && $length < 100000} {
    set next ""
    set ended 0
    foreach iterm [sinks $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        set next [[$inst findITerm Q] getNet]
        incr length
        break
      }
      if {$pin eq "A1" && [string match sg13g2_mux2_* [[$inst getMaster] getName]] && $length > 0} {
        set ended 1
      }
    }
    # a register that also feeds a functional mux on A1 passes the chain on through SCD
    if {$next eq ""} break
    set net $next
  }
  if {$length == 0} {
    puts "chain $chain: not stitched"
    continue
  }
  if {!$ended} {
    fail "chain $chain does not end on a scan output mux"
  }
  puts "chain $chain: $length flops"
  lappend lengths $length
}
if {[llength $lengths]} {
  if {[llength $lengths] != 8} {
    fail "[llength $lengths] chains stitched, planned 8"
  } else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    puts [format "chains: %d to %d flops, %.1f%% apart" $shortest $longest $spread]
    if {$spread > 5.0} {
      fail [format "chains differ by %.1f%%, planned within 5%%" $spread]
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
