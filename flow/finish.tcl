# Routing, then diodes where routing left antenna violations, each round followed by the router's
# repair of the wires that the diodes disturbed. Fill goes in afterwards, since diodes cannot be
# legalized among fillers (DPL-0036).
proc route_with_antennas {name} {
  global stage_dir
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $stage_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  # A net that the router takes again after its diodes can break the rule again (2 left after three
  # rounds in run eco-6), so later rounds repair with a wider margin.
  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $stage_dir/${name}_antenna_$round.rpt]
    puts "antenna violations before repair round $round: $violations"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {10 * $round}]
    detailed_route -output_drc $stage_dir/${name}_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  puts "antenna violations after routing: [check_antennas -report_file $stage_dir/${name}_antenna.rpt]"

  # plain fill only, since the decap cells break M1.b beside the rails
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}

# Parasitics from the kit's extraction rules, with the cut resistances that the sign-off gives them,
# and capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as the sign-off does.
proc extract_corners {name} {
  global stage_dir platform_dir
  set_routing_layers -signal Metal2-Metal5
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  set file [open $stage_dir/$name.spef]
  set parasitics [read $file]
  close $file
  foreach corner {slow fast} scale {1.12 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit line in $name.spef"
    }
    set file [open $stage_dir/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    if {$corner in $::corners} {
      read_spef -corner $corner $stage_dir/${name}_$corner.spef
    }
  }
}

# The clock tree stage names each tap's and hub's net after its inverter, and SPEF would read such a
# net's inner nodes back as pins of that instance (STA-1652), so those nets take a suffix.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from their drivers: $renamed"
}
