yosys -import
source $::env(FLOW_DIR)/platform.tcl

set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set slow_libs [dict get $corner_libs slow]
set stdcell_lib [lindex $slow_libs 0]

# kit cells, pads and the bank as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackboxes {}
foreach lib $slow_libs {
  set text [read [open $lib]]
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend blackboxes --blackboxed-module $name
  }
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# unit map: every module instance with its hierarchical name
set modules [split [string trim [tee -q -s result.string select -list-mod */a:liberty_cell %n]] "\n"]
set units {}
proc descend {module prefix} {
  global modules units
  foreach child $modules {
    if {$child eq $module} continue
    set cells [string trim [tee -q -s result.string select -list $module/t:$child]]
    foreach cell [split $cells "\n"] {
      if {$cell eq ""} continue
      set name [string range $cell [expr {[string first / $cell] + 1}] end]
      set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
      lappend units [list $path $child]
      descend $child $path
    }
  }
}
descend $top ""
set file [open $out/units.txt w]
foreach unit [lsort -index 0 $units] {
  puts $file [join $unit " "]
}
close $file

# coarse synthesis with the hierarchy kept, so that cells keep their unit's name
synth -top $top -booth -run :fine

# the generic abc pass inside synth is skipped: it folds the carry look-ahead adders into ripple
# chains that the mapping below cannot undo (the CORDIC stage lost 2.6 ns to it).
synth -top $top -noabc -run fine:check
opt -purge

# flops keep their register names
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# abc for delay at the core period
regexp {create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)} [read [open $::env(FUNC_SDC)]] -> period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D [expr {round($period * 1000)}]
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# public names before flattening, so that every cell carries its instance path
autoname
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $stdcell_lib

# logic cells per unit, buffers and ties aside
set counts [dict create]
foreach unit $units {
  lassign $unit path module
  if {[llength [split $path .]] != 2 || ![string match u_core.* $path]} continue
  set module [lindex [split $module $] 0]
  set cells [llength [split [string trim [tee -q -s result.string select -list $top/c:$path.* $top/t:sg13g2_buf_* $top/t:sg13g2_tie* %u %d]] "\n"]]
  set flops [llength [split [string trim [tee -q -s result.string select -list $top/c:$path.* $top/t:sg13g2_dfrbp* %i]] "\n"]]
  dict incr counts "$module cells" $cells
  dict incr counts "$module flops" $flops
  dict incr counts "$module instances"
}
set order {
  tbc_input_fifo tbc_iq_correct tbc_moments tbc_cordic tbc_unwrap tbc_store tbc_mbist tbc_readout
  tbc_spi_slave tbc_registers tbc_clocking tbc_reset_sync tbc_test_mux
}
foreach key [dict keys $counts "* cells"] {
  set module [lindex $key 0]
  if {$module ni $order} {
    lappend order $module
  }
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-16s %9s %8s %8s" unit instances cells flops]
set total_cells 0
set total_flops 0
foreach module $order {
  if {![dict exists $counts "$module cells"]} continue
  set cells [dict get $counts "$module cells"]
  set flops [dict get $counts "$module flops"]
  puts $report [format "%-16s %9d %8d %8d" $module [dict get $counts "$module instances"] $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
}
puts $report [format "%-16s %9s %8d %8d" total "" $total_cells $total_flops]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
