include = "signoff/prairie_tbc.limits.toml"
design = "design.json"

[files]
synth = "build/prairie_tbc/synth/synth.v"
odb = "build/prairie_tbc/place/placed.odb"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["u_pad_rd_clk/pad", "u_pad_rd_valid/pad", "u_pad_rd_data_*/pad", "u_pad_done/pad", "u_pad_spi_miso/pad"]
reason = "the board loads every output with 10 pF, above the 2.1 pF Liberty limit of sg13g2_IOPadOut16mA, whose tables reach 15 pF"

[[inserted]]
hold = { scan_en = 0 }
reason = "the scan multiplexers of the flops are added at placement, with their enable on scan_en"
stage = "layout"
