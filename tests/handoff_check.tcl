# read-back of one handoff view, by OpenROAD (lef, netlist) or OpenSTA (liberty, spef, sdc)
set check $::env(CHECK)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set design $::env(DESIGN_TOP)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc expect_file {path} {
  if {![file isfile $path]} {
    puts "FAIL no $path"
    exit 1
  }
}

proc figure {path key} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$key (\\S+)" $text -> value]} {
    error "no $key in $path"
  }
  return $value
}

# libraries of one corner, read under that corner's name
proc read_corner {corner} {
  global env
  set lib $env(PLATFORM_DIR)/lib
  set bank $env(BANK_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist
  set libraries [dict create \
    slow [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib ${bank}_slow_1p08V_125C.lib] \
    typical [list $lib/sg13g2_stdcell_typ_1p20V_25C.lib $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib ${bank}_typ_1p20V_25C.lib] \
    fast [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib ${bank}_fast_1p32V_m55C.lib]]
  define_corners $corner
  foreach path [dict get $libraries $corner] {
    read_liberty -corner $corner $path
  }
}

# Physical-only cells have no Liberty view, so OpenSTA makes black boxes of them (STA-0198).
proc read_netlist {path} {
  global design
  expect_file $path
  read_verilog $path
  link_design $design
}

switch $check {
  lef {
    source $env(FLOW_DIR)/platform.tcl
    expect_file $view
    read_lef $tech_lef
    read_lef $view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$view has no macro $design"
      exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts [format "lef: macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]
    if {abs($width - $env(DIE_WIDTH)) > 0.001 || abs($height - $env(DIE_HEIGHT)) > 0.001} {
      fail "macro size differs from the die, $env(DIE_WIDTH) x $env(DIE_HEIGHT) um"
    }

    # pin shapes, for the pin list's check
    set out [open $handoff/work/lef_pins.txt w]
    puts $out "pin use direction x_um y_um"
    set pins 0
    set shapes 0
    foreach mterm [$master getMTerms] {
      incr pins
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          puts $out [format "%s %s %s %.1f %.1f" [$mterm getName] [string tolower [$mterm getSigType]] \
            [string tolower [$mterm getIoType]] \
            [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
        }
      }
    }
    close $out
    set obstructions [llength [$master getObstructions]]
    puts "lef: $pins pins on $shapes shapes, $obstructions obstructions"
    if {$pins != 64 || $shapes != 76} {
      fail "$pins pins on $shapes shapes, planned 64 pins (60 signals and four supplies) on the 76 bond pads"
    }
    if {$obstructions == 0} {
      fail "no obstruction over the core"
    }
  }

  netlist {
    source $env(FLOW_DIR)/platform.tcl
    expect_file $view
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_verilog $view
    link_design $design
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set ports [llength [$block getBTerms]]
    set vdd [$block findNet VDD]
    set supplied [expr {$vdd eq "NULL" ? 0 : [llength [$vdd getITerms]]}]
    puts "netlist: $instances instances, $ports ports, $supplied pins on VDD"
    if {$instances != [figure $handoff/work/database.txt instances]} {
      fail "$instances instances, the final database has [figure $handoff/work/database.txt instances]"
    }
    if {$env(SUPPLIES)} {
      if {$ports != [figure $handoff/work/database.txt ports]} {
        fail "$ports ports, the final database has [figure $handoff/work/database.txt ports]"
      }
      if {$supplied < $instances / 2} {
        fail "only $supplied pins on VDD, the netlist seems to lack supply pins"
      }
    } elseif {$ports != [figure $handoff/work/database.txt signal_ports]} {
      fail "$ports ports, the final database has [figure $handoff/work/database.txt signal_ports] signal ports"
    }
  }

  liberty {
    set corner $env(CORNER)
    expect_file $view
    puts "reading $view"
    read_liberty $view
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL"} {
      fail "$view holds no library ${design}_$corner"
      exit 1
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} {
      fail "$view holds no cell $design"
      exit 1
    }

    # ports, bit by bit, against the netlist's
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend ports [[$members next] name]
        }
        $members finish
      } else {
        lappend ports [$port name]
      }
    }
    $iterator finish
    set netlist_ports {}
    set file [open $handoff/${design}_pg.v]
    while {[gets $file line] >= 0 && ![string match " wire *" $line]} {
      if {[regexp {^ *(?:input|output|inout) +\[(\d+):(\d+)\] +(\w+);} $line -> high low name]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend netlist_ports "$name\[$bit\]"
        }
      } elseif {[regexp {^ *(?:input|output|inout) +(\w+);} $line -> name]} {
        lappend netlist_ports $name
      }
    }
    close $file
    if {[lsort $ports] ne [lsort $netlist_ports]} {
      fail "ports differ from the netlist's: [llength $ports] in the model, [llength $netlist_ports] in the netlist"
    }

    # arcs on each pin
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      foreach port [list [$arc_set from] [$arc_set to]] {
        if {$port ne "NULL"} {
          dict incr arcs [$port name]
        }
      }
    }
    set bare {}
    foreach port $ports {
      if {![dict exists $arcs $port]} {
        lappend bare $port
      }
    }
    puts "liberty $corner: cell $design, [llength $ports] ports, [llength [$cell timing_arc_sets]] arc sets"

    # Case analysis holds test_mode and scan_en in functional mode. The readout port registers launch
    # on clk_rd_port, a clock generated on an internal pin, and write_timing_model relates arcs to port
    # clocks alone, so rd_valid and rd_data have none. The supplies are plain inputs in the model.
    set known {test_mode scan_en rd_valid VDD VSS IOVDD IOVSS}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend known "rd_data\[$bit\]"
    }
    set unknown {}
    foreach port $bare {
      if {$port ni $known} {
        lappend unknown $port
      }
    }
    puts "liberty $corner: no arc on [llength $bare] ports: $bare"
    if {[llength $unknown]} {
      fail "no arc on $unknown"
    }
  }

  spef {
    set corner $env(CORNER)
    read_corner $corner
    read_netlist $handoff/$design.v
    expect_file $view
    puts "reading $view"
    read_spef $view
    puts "read $view"
    set ::clock_tree_built 1
    read_sdc $handoff/${design}_func.sdc
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [string trim [sta::redirect_string_end]]
    puts "spef $corner: $annotation"

    # the views must give the slack that the flow's own session gave on the final database
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set reference $handoff/work/timing_func_$corner.txt
    expect_file $reference
    set reference_setup [figure $reference "func $corner setup"]
    regexp {hold (\S+)} [exec cat $reference] -> reference_hold
    puts [format "spef %s: setup %.4f ns, hold %.4f ns; on the database %.4f ns, %.4f ns" $corner $setup $hold \
      $reference_setup $reference_hold]
    if {abs($setup - $reference_setup) > 0.0011 || abs($hold - $reference_hold) > 0.0011} {
      fail "slack on the netlist, parasitics and constraints differs from the database's by more than 1 ps"
    }
  }

  sdc {
    # the flow's own session setup, whose get_ commands stop on a name that matches nothing
    source $env(FLOW_DIR)/common.tcl
    read_netlist $handoff/$design.v
    set ::clock_tree_built 1
    expect_file $view
    puts "reading $view"
    if {[catch {read_sdc $view} message]} {
      set statement ""
      if {[regexp {, (\d+) } $message -> line]} {
        set statement [string trim [lindex [split [exec cat $view] "\n"] [expr {$line - 1}]]]
      }
      fail "$view: $message ($statement)"
      exit 1
    }
    puts "read $view"
    set clocks {}
    foreach clock [all_clocks] {
      set sources {}
      foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
      }
      lappend clocks "[get_name $clock] [get_property $clock period] [lsort $sources]"
    }
    set out [open $handoff/work/[file tail $view].clocks w]
    puts $out [join [lsort $clocks] "\n"]
    close $out
    puts "sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
  }

  default {
    fail "no check $check"
  }
}

if {$failures} {
  exit 1
}
