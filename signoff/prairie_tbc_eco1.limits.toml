kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 cells, and synthesis settings alone move the count by half
cells = 60000

[limits]
# the specification allows 2% per rail at 1.25 times each workload's power, and static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks
[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_rd*"]
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_strobe*"]
modes = ["func"]
period_ns = 18.182
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_spi*"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

# strobe bus
[[timing.port]]
name = ["strobe_valid", "strobe_sample*", "strobe_i*", "strobe_q*"]
modes = ["func"]
input_ns = [7.5, 7.5]
driver = "sg13g2_buf_4"
against = "pin"

# readout
[[timing.port]]
name = ["rd_valid", "rd_data*"]
modes = ["func"]
output_ns = [0.0, 6.7]
load_ff = 10000
against = "pin"

# spi
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [25.0, 25.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 25.0]
load_ff = 10000
against = "pin"

# scan in and out, 10 ns of tester timing in the 40 ns shift period
[[timing.port]]
name = ["strobe_sample*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["rd_data*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

# one strobe every two core cycles, from the bench's FIGURE cycles_per_strobe line
[[goal]]
figure = "bench_cycles_per_strobe"
max = 2.0

# eight 512x64 banks of 150,102.4 um2
[[goal]]
figure = "macro_area_um2"
min = 1200819

# outline fixed at RTL freeze: a 2,080 x 1,370 um core for 53% of the area left free by the banks
# and their halos, and 400 um on each side for the core ring and the pad ring
[[goal]]
figure = "die_area_um2"
max = 6249600
