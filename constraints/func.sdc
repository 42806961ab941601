# core clock
create_clock -name clk_core -period 8.696 [get_ports clk]

# readout clock, forwarded on rd_clk from the divider
create_generated_clock -name clk_rd -source [get_ports clk] -master_clock clk_core -divide_by 2 [get_ports rd_clk]

# the port registers run on the inverted divider output, so their clock is declared on the port clock
# mux after the divider flop (a generated clock on the divider's own Q stops the tree builder).
create_generated_clock -name clk_rd_port -source [get_ports clk] -master_clock clk_core -divide_by 2 -invert \
  [get_pins -hierarchical *u_mux_port*/X]

# strobe and spi clocks, asynchronous to the core
create_clock -name clk_strobe -period 18.182 [get_ports strobe_clk]
create_clock -name clk_spi -period 50.0 [get_ports spi_sck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: the group muxes select the undelayed root and every flop takes D
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable low
set_case_analysis 0 [get_ports scan_en]

# the timer propagates clocks through both inputs of a mux whatever its select holds, so the inputs
# that case analysis leaves unselected are cut: the group delays and the test clock of each root.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2*" {*u_mux_group* *u_mux_strobe* *u_mux_spi* *u_mux_port*}]

# the chain ends reach rd_data through the test muxes only in test mode, which the select alone does not cut
set_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2*" *u_mux_rd_data*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# the bank's Liberty gives the 64 fF limit of A_DOUT in farads, so the limit is stated again here.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "direction == output"]

# strobe bus
set strobe_inputs [get_ports {strobe_valid strobe_sample* strobe_i* strobe_q*}]
set_input_delay -clock clk_strobe -max 7.5 $strobe_inputs
set_input_delay -clock clk_strobe -min 7.5 $strobe_inputs

# readout port, against the forwarded clock at rd_clk
set readout_outputs [get_ports {rd_valid rd_data*}]
set_output_delay -clock clk_rd -max 6.7 $readout_outputs
set_output_delay -clock clk_rd -min 0.0 $readout_outputs

# spi
set_input_delay -clock clk_spi -max 25.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 25.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 25.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# rst_n asserts asynchronously and is released through a synchronizer in each domain, so only its
# distribution to the synchronizers and reset pins is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# arm is an asynchronous pin taken through a two-flop synchronizer in the core domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports arm]
# arm has no hold relation to any clock
set_false_path -hold -from [get_ports arm]

# done is a level flag that the host samples at its own pace.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports done]
# done has no hold relation to any clock
set_false_path -hold -to [get_ports done]

# strobe to core: Gray pointers through synchronizers and FIFO words qualified by them. The bound keeps
# the pointer bits within one core period of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_strobe] -to [get_clocks clk_core]
# strobe to core crossing has no hold relation
set_false_path -hold -from [get_clocks clk_strobe] -to [get_clocks clk_core]

# core to strobe: the read pointer back to the write side and the acquisition reset.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_strobe]
# core to strobe crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_strobe]

# SPI to core: write and read request toggles through synchronizers, with address and data held. The
# held words are used two core cycles after their toggle is synchronized, so they get two core periods.
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# spi to core crossing has no hold relation
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# strobe_sample[7:0] also feed the first flop of each scan chain, which takes SD only in shift. The
# bound holds the 7.5 ns board delay and the route from the west pads to the chain heads.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports strobe_sample*] -to [get_clocks clk_core]

# spi_cs_n also reaches the core's frame enable synchronizer. Its arrival already holds the 25 ns
# board delay after SCK, so the core period is added on top of it.
set_max_delay 33.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# core to SPI: the acknowledge toggle, the held read word and the frame enable.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# core to spi crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
