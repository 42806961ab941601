proc arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta_get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# register clock pins of group 0, behind its group mux
proc group0_clock_pins {} {
  set mux [[ord::get_db_block] findInst u_core.u_clocking.u_mux_group0.u_cell]
  return [register_clock_pins [[output_iterm $mux] getNet]]
}

proc bank_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    }
  }
  return $pins
}

proc capture_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_capture_gate.u_gate [$inst getName]]} {
      lappend pins {*}[register_clock_pins [[output_iterm $inst] getNet]]
    }
  }
  return $pins
}

# the delay buffers between the trunk and a branch root, nearest the root first
proc branch_delays {root_name} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $root_name] findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {*_clock_delay*} [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

set trim_count 0

# Delay buffers are added ahead of a hung branch root, or taken out of its chain, until the branch's
# sinks come within 0.04 ns of the target. Both go through the resizer, which keeps the global routes
# of the nets it changes, and update is the command that then refreshes the parasitics.
proc trim_branch {root_name pins target prefix update removable} {
  set block [ord::get_db_block]
  set step 0.09
  for {set round 0} {$round < 5} {incr round} {
    set now [arrival $pins]
    set count [expr {int(round(($target - $now) / $step))}]
    if {abs($target - $now) < 0.04 || $count == 0} break
    if {$count > 0} {
      set root [$block findInst $root_name]
      set location [lrange [[$root findITerm A] getAvgXY] 1 2]
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_trim[incr ::trim_count]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$root findITerm A] getNet] getName] -load_pins [list $root_name/A] \
          -location [lmap value $location {expr {$value / 1000.0}}] -buffer_name $name -net_name $name
      }
    } elseif {!$removable} {
      puts [format "%s: sinks %.3f ns later than the target, left as they are" $root_name [expr {$now - $target}]]
      break
    } else {
      set chain [branch_delays $root_name]
      if {[llength $chain] == 0} break
      remove_buffers {*}[lmap inst [lrange $chain 0 [expr {min([llength $chain], -$count) - 1}]] {$inst getName}]
    }
    eval $update
    set after [arrival $pins]
    if {$after != $now} {
      set step [expr {max(0.03, min(0.2, abs(($after - $now) / $count)))}]
    }
  }
  return [arrival $pins]
}

# bank clock pins and capture registers the given leads ahead of the group 0 registers
proc trim_bank_clocks {bank_lead capture_lead update removable} {
  set group0 [arrival [group0_clock_pins]]
  set bank [trim_branch bank_clock_root [bank_clock_pins] [expr {$group0 - $bank_lead}] bank_clock_delay $update $removable]
  set capture [trim_branch capture_clock_root [capture_clock_pins] [expr {$group0 - $capture_lead}] capture_clock_delay \
    $update $removable]
  set group0 [arrival [group0_clock_pins]]
  puts [format "bank clock pins at %.3f ns, capture registers at %.3f ns, group 0 registers at %.3f ns, bank lead %.3f ns" \
    $bank $capture $group0 [expr {$group0 - $bank}]]
}
