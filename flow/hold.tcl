proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# nets from the reset synchronizers to the roots of the reset buffer trees
proc reset_trunk_nets {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }

  set found [dict create]
  set queue [dict values $roots]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict values $found]
}

# With both corners loaded, the divided readout clocks take the slow corner's latency up to the
# divider at the fast corner and the fast corner's at the slow one, so such a session shows hold and
# setup misses into them that the sign-off, one corner at a time, does not see. Paths into them are
# left out of repair there, and their hold is set with the fast corner alone (readout_hold.tcl).
proc divided_clocks {} {
  return [get_clocks -quiet {clk_rd clk_rd_port}]
}

# sg13g2_buf_1 repair buffers that drive or follow another one alone
proc buffer_chains {} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set previous [$driver getInst]
    if {![string match rebuffer* [$previous getName]] || [[$previous getMaster] getName] ne "sg13g2_buf_1"} continue
    if {[llength [[[$previous findITerm X] getNet] getITerms]] != 2} continue
    dict set chained [$inst getName] 1
    dict set chained [$previous getName] 1
  }
  return [dict keys $chained]
}

set remove_buffer_strings 1

# Setup repair after the tree strings up to 24 sg13g2_buf_1 in series into paths that it is meant to
# speed up, which left the moments unit's product 0.65 ns short (run clean-3). Those strings are taken
# out and the repair runs again, which on that database met the path with 8 new cells and no string.
proc repair_setup {args} {
  set divided [divided_clocks]
  if {[llength $divided]} {
    set_false_path -setup -to $divided
  }
  repair_timing -setup {*}$args
  for {set round 0} {$round < 3 && $::remove_buffer_strings && "-skip_buffering" ni $args} {incr round} {
    set chained [buffer_chains]
    puts "sg13g2_buf_1 repair buffers in strings: [llength $chained]"
    if {[llength $chained] == 0} break
    remove_buffers {*}$chained
    repair_timing -setup {*}$args
  }
  puts "sg13g2_buf_1 repair buffers in strings after setup repair: [llength [buffer_chains]]"
  if {[llength $divided]} {
    unset_path_exceptions -setup -to $divided
  }
}

# Hold repair left to itself pads the shared reset trunk for the readout port registers, whose
# divided clock comes about 3 ns late, and so breaks the recovery of every other register on it
# (run cts-10). The trunk is held untouched while hold is repaired, so delay goes on the branches.
proc repair_hold {margin percent} {
  set held {}
  foreach net [reset_trunk_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "reset trunk nets held during hold repair: [llength $held]"
  set divided [divided_clocks]
  if {[llength $divided]} {
    set_false_path -hold -to $divided
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  if {[llength $divided]} {
    unset_path_exceptions -hold -to $divided
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}
