source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/finish.tcl
set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# The platform lists libraries for the flow's two corners only.
dict set corner_libs typical [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $bank_lib_dir/${sram_master}_typ_1p20V_25C.lib]

# one corner a session, since with two loaded the generated clocks take the other corner's latency
set corners [list $corner]
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# netlists and abstract, before extraction drops the router's patches
if {$corner eq "typical"} {
  write_verilog $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  set block [ord::get_db_block]
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set file [open $stage_dir/database.txt w]
  puts $file "instances [llength [$block getInsts]]"
  puts $file "ports [llength [$block getBTerms]]"
  puts $file "signal_ports $signal_ports"
  close $file
}

# The kit's extraction rules hold a single process corner. The flow scales its capacitance by 1.12 for
# slow and 0.88 for fast, so typical is the same extraction unscaled, run again here on the final
# database. Its scaled copies in STAGE_DIR must equal the flow's own slow and fast files.
if {$corner eq "typical"} {
  extract_corners $design
  set spef $stage_dir/$design.spef
  puts "typical corner: libraries at 1.20 V and 25 C, parasitics from the kit's single set of extraction\
    rules unscaled, which slow and fast take with capacitance scaled by 1.12 and 0.88"
} else {
  set spef [file dirname $::env(INPUT)]/${design}_$corner.spef
}
read_spef -corner $corner $spef
file copy -force $spef $out_dir/${design}_$corner.spef

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp -digits 4 $out_dir/${design}_$mode.sdc
}

# worst slack, for the read-back check of the netlist, parasitics and constraints
set summary [format "%s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
puts $summary
set file [open $stage_dir/timing_${mode}_$corner.txt w]
puts $file $summary
close $file
