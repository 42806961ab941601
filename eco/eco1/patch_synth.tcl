yosys -import
source $::env(FLOW_DIR)/platform.tcl

set out $::env(STAGE_DIR)
set stdcell_lib [lindex [dict get $corner_libs slow] 0]

read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
# the kit cells that the patch names stay as they are
read_slang --top eco1_patch --blackboxed-module sg13g2_or2_2 --blackboxed-module sg13g2_nor2b_2 $::env(PATCH_FILE)
hierarchy -check -top eco1_patch
synth -top eco1_patch -flatten -noabc
opt -purge

# the same cells as the 1.0 synthesis, with the scan twins and delay cells left out
set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
  lappend dont_use -dont_use $cell
}
regexp {create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)} [read [open $::env(FUNC_SDC)]] -> period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 25.0"
close $constraints
# The patch is mapped for delay with a quarter of the clock period for its logic, since its paths also
# carry the clock-to-output time, the taps and wires across the core. The 1.0 script, which maps for
# area, chose ripple compares that left the snapshot decision 3.7 ns short before repair (run eco1-10).
abc -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D [expr {round($period * 250)}]
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -ports
opt_clean -purge
autoname
stat -liberty $stdcell_lib
write_json $out/patch.json
write_verilog -noattr $out/patch.v
