# group of a register: follow its clock back through gates, buffers and the shift inputs of the muxes
proc clock_group {net} {
  global group_of_net
  if {[info exists group_of_net($net)]} {
    return $group_of_net($net)
  }
  set group -1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {u_mux_group(\d)} [$inst getName] -> group]} break
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* { set next A1 }
      sg13g2_slgcp_* { set next CLK }
      sg13g2_lgcp_* { set next CLK }
      default { set next A }
    }
    set input [$inst findITerm $next]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set group [clock_group [$input getNet]]
    }
  }
  set group_of_net($net) $group
  return $group
}

proc pad_core_iterm {port} {
  set block [ord::get_db_block]
  set net [[port_bterm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    foreach other [$pad getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" && [[$other getNet] getBTerms] eq ""} {
        return $other
      }
    }
  }
  error "no pad on port $port"
}

# serpentine over columns from west to east
proc order_by_location {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc in_synchronizer {inst prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix." [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# chains 2g and 2g+1 stay inside group g, chain k runs from strobe_sample[k] to the test mux of rd_data[k]
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set synchronizers [unit_paths {tbc_synchronizer tbc_reset_sync}]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
      error "no clock group reaches [$inst getName]"
    }
    dict lappend groups $group $inst
  }

  set out [open $report w]
  puts $out [format "%-6s %-6s %8s %-30s %-30s" chain group flops first last]
  set lengths {}
  dict for {group members} $groups {
    # split each group at its median height, one chain below and one above
    set by_height {}
    foreach inst $members {
      lappend by_height [list [lindex [$inst getLocation] 1] $inst]
    }
    set by_height [lsort -integer -index 0 $by_height]
    set half [expr {[llength $by_height] / 2}]
    set parts [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]]
    foreach part $parts side {0 1} {
      set chain [expr {2 * $group + $side}]
      set insts {}
      foreach entry $part {
        lappend insts [lindex $entry 1]
      }
      set insts [order_by_location $insts [expr {100 * $dbu}]]

      # a chain never ends on the first stage of a synchronizer
      set last [lindex $insts end]
      if {[in_synchronizer $last $synchronizers]} {
        for {set index [expr {[llength $insts] - 2}]} {$index >= 0} {incr index -1} {
          if {![in_synchronizer [lindex $insts $index] $synchronizers]} break
        }
        set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
      }

      set previous [[pad_core_iterm "strobe_sample\[$chain\]"] getNet]
      foreach inst $insts {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
      }

      # the chain end replaces the tie on the scan output mux
      set mux [[[pad_core_iterm "rd_data\[$chain\]"] getNet] getITerms]
      set select_input ""
      foreach iterm $mux {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
          set select_input [[$iterm getInst] findITerm A1]
        }
      }
      if {$select_input eq ""} {
        error "no test mux drives rd_data\[$chain\]"
      }
      set tie_net [$select_input getNet]
      $select_input disconnect
      $select_input connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts $out [format "%-6d %-6d %8d %-30s %-30s" $chain $group [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
      lappend lengths [llength $insts]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts $out [format "balance: %d to %d flops, %.1f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
  close $out
}
