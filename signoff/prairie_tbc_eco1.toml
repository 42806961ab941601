include = ["signoff/prairie_tbc_eco1.limits.toml", "signoff/variants/$variant.toml"]
name = "prairie_tbc_eco1-$variant"

# release 1.1: the patched copy of the sources, and the ECO on the 1.0 final database
design = "build/prairie_tbc_eco1/source/design.json"

# a flat chip of 50,000 cells and eight banks: every tool gets three times its usual time
patience = 3

# the power workload and its mode, func or shift
[vars]
variant = "func"

[files]
synth = "build/prairie_tbc_eco1/synth/synth.v"
odb = "build/prairie_tbc_eco1/final/final.odb"
gds = "build/prairie_tbc_eco1/gds/prairie_tbc.gds"

# The ECO adds cells in free sites, moves none of the 1.0 cells and removes one dead gate.
[frozen]
start = "build/prairie_tbc/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_core.u_moments.snapshot_product_sg13g2_buf_1_A"]
reason = "the first buffer of the snapshot enable's tree, which the snapshot register drove alone, is dead once the new take gate drives the tree's net in its place, and is removed"

[[goal]]
figure = "cells_moved"
max = 0

# twice the figures of the first complete ECO trial, run eco1-2: 241 cells added and 117 nets rerouted
[[goal]]
figure = "cells_added"
max = 482

[[goal]]
figure = "nets_rerouted"
max = 234

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the bank's fast view is characterized at -55 C, the nearest to the cells' -40 C
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[timing.macro_pin]]
name = ["u_pad_rd_clk/pad", "u_pad_rd_valid/pad", "u_pad_rd_data_*/pad", "u_pad_done/pad", "u_pad_spi_miso/pad"]
reason = "the board loads every output with 10 pF, above the 2.1 pF Liberty limit of sg13g2_IOPadOut16mA, whose tables reach 15 pF"

[[timing.macro_pin]]
name = ["u_core.u_store.u_bank*.u_sram/A_DOUT*"]
reason = "the bank's Liberty states the 64 fF limit of A_DOUT in farads under a picofarad unit, and the SDC states it again as 0.064 pF"

[[inserted]]
hold = { test_mode = 0 }
reason = "the scan multiplexers of the flops are added at placement, and chains are stitched through the test muxes that test_mode selects. The ECO gates their enable with test_mode, so with test_mode at 0 the netlist ignores scan_en"
stage = "layout"

# outside pins
[[crossing]]
scheme = "synchroniser"
from = ["arm"]
reason = "an outside pin, taken through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_registers.u_cs_sync.meta"]
reason = "the chip select also enables SPI frames in the core domain through a synchronizer"

# The SPI clock runs only during frames, so its registers take rst_n without a synchronizer. The frame
# logic leaves reset when spi_cs_n falls, while SCK is still low, and the holding registers change only
# on frame logic events.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.frame_addr", "u_core.u_spi.frame_read", "u_core.u_spi.miso", "u_core.u_spi.shift_data", "u_core.u_spi.rd_addr", "u_core.u_spi.rd_toggle", "u_core.u_spi.wr_addr", "u_core.u_spi.wr_data", "u_core.u_spi.wr_toggle"]
modes = ["func"]
reason = "reset of the SPI domain, whose clock is idle whenever the frame logic leaves reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each free-running domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every reset pin directly, and it is held inactive while shifting"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, static during a test session"

[[crossing]]
scheme = "reset"
from = ["u_core.u_registers.soft_reset"]
reason = "the soft reset bit joins rst_n ahead of the acquisition reset synchronizers, which release it in each domain"

# Both SPI frame resets come from this enable, which rises only while spi_cs_n is high and so already
# holds the frame logic in reset, and falls only with rst_n, which resets that logic directly.
[[crossing]]
scheme = "other"
from = ["u_core.u_registers.frame_seen"]
to = ["u_core.u_spi.*"]
reason = "SPI frame enable, set after spi_cs_n is seen high through a synchronizer and changing only while the frame logic is held in reset"

# strobe to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.drop_toggle"]
reason = "Gray write pointer and drop toggle into the core domain"

# Synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_binary[4]", "u_core.u_fifo.read_binary[4]"]
reason = "top bit of the Gray write and read pointers, held in the binary count's register"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

# core to strobe
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_gray"]
reason = "Gray read pointer back to the write side"

# spi to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle"]
reason = "write and read request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_addr", "u_core.u_spi.wr_data", "u_core.u_spi.rd_addr"]
reason = "address and data held in the SPI domain until the request toggle has crossed"

# core to spi
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.rd_ack_toggle"]
reason = "read acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.rd_data"]
reason = "read word held in the core domain until the acknowledge has crossed"

# The pad ring joins the core ring only over TopMetal2 straps on its east and west sides, so each
# supply pad feeds the grid at the strap nearest to it along the ring (the north pad at both ends).
[power.sources]
VDD = [["TopMetal2", 2559.84, 636.0], ["TopMetal2", 320.16, 1016.0], ["TopMetal2", 320.16, 428.0], ["TopMetal2", 2559.84, 448.0], ["TopMetal2", 320.16, 1772.0], ["TopMetal2", 2559.84, 1764.0]]
VSS = [["TopMetal2", 2537.34, 1602.66], ["TopMetal2", 342.66, 1126.66], ["TopMetal2", 342.66, 454.66], ["TopMetal2", 2537.34, 474.66], ["TopMetal2", 342.66, 1714.66], ["TopMetal2", 2537.34, 1696.66]]

# The extra rules hold the filler rules of every metal, so they run here although they take over an
# hour on a die of this size. A release run leaves them out above 10,000 cells.
[decks]
extra_rules = true
