# Prairie-TBC

Prairie-TBC is a timebase corrector for equivalent-time sampling oscilloscopes, in IHP SG13G2 at a
115 MHz core clock. For every strobe it takes a 14-bit signal sample and 12-bit I and Q samples of
a quadrature reference clock through an asynchronous FIFO, corrects the I/Q pair, takes its phase
with a pipelined CORDIC, unwraps it into time modulo the pattern period and adds the sample into
one of 4,096 bins held in eight 512x64 SRAM banks. The host configures the chip over SPI and reads
the averaged record through an 8-bit forwarded-clock port. The chip has 76 pads and full scan with
eight chains in four staggered shift-clock groups. The design is described in
`doc/specification.rst`, its pins and registers in `doc/interface.rst`, and the review of the plan
in `doc/design_review.rst`.

![placed layout](runs/placed.png)

The picture is the placed design of run place-4 (commit af63e48): the pad ring, the eight banks in
two columns with the spine between them, and the power grid.

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are
in place and meet the core clock at placement. The clock tree has not completed, and nothing has
been routed, so no GDS exists and no whole sign-off run has been made. The RTL freeze has not been
declared.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock setup, slow corner, placed | 8.696 ns, WNS no worse than -0.43 ns at placement | clk_core WNS +0.451 ns, TNS 0 | af63e48, place-4 | met at placement |
| readout port, 6.7 ns into 10 pF against clk_rd | slack not negative | -3.817 ns with ideal clocks | af63e48, place-4 | open: judged after the clock tree |
| hold, fast corner | slack not negative | +0.110 ns at placement, ideal clocks | af63e48, place-4 | open until after the tree |
| throughput | at most 2.0 core cycles per strobe | 2.000 (`FIGURE cycles_per_strobe`, bench run saturate) | see Verification | met |
| bench on RTL | every run passes | 11 of 11 runs pass | see Verification | met |
| coverage of lines and branches | 90% | passed (sign-off check `coverage`) | see Verification | met |
| mutants | 26 of 30 overall, 14 of 20 in control | see Verification | see Verification | see Verification |
| logic cells | about 30,000 planned, sign-off size limit 90,000 | 39,617 without buffers, CORDIC_ITERATIONS = 12 | af63e48, place-4 synthesis | 12 is the count nearest 30,000 |
| macro area | at least 1,200,819 um2 | eight banks of 150,102.4 um2 | af63e48 | met by construction, not yet measured by sign-off |
| scan chain balance | within 5% | 615 to 631 flops, 2.6% | af63e48, place-4 | met at placement |
| utilization of the core left free by macros and halos | 53% | 57.1% at a 2,000 x 1,376 um core | af63e48, place-4 | open: the outline is fixed at RTL freeze |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | 3.53 to 3.70 ns group means (cts-3) | dd5867b, cts-3 | open: the tree stage has not completed |
| static IR drop, two workloads | 1.6% at each workload's power | not run | | open |
| routing, DRC, LVS, antennas, GDS | clean | not run | | open |

Figures from runs under build/ were read from the reports named in `runs/`; each run record gives
the tool's own lines.

## Verification

The testbench in `tb/` was written from `doc/interface.rst` and checks every record of each
acquisition against the bit-exact model in `model/`, whose generator writes the cases in
`tests/cases/`. Its runs are workload (55 MS/s over all banks with back-to-back hits on one bin,
the activity for power), saturate (the throughput figure), unwrap (the DR-1 cases, M = 66 and a wide
pattern period), modes (the DR-4 refusals), regmap (the register map and DR-7), resets, mbist,
overflow, testmode, moments and phase (an arm while strobes flow). Count saturation of a bin needs
2^24 hits, which a bench run cannot reach. It is tested by the store's unit testbench only.

Unit testbenches under `tests/unit/` cover each unit, and the model's own tests cover DR-1, DR-2
and DR-9 (`python3 -m unittest model.test_model`).

## Building

Required tools: the `signoff` command (the project's sign-off, version 1.6), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model and unit tests, the sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, the placed-design checks and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each stage with its own database under `build/prairie_tbc/` |
| `make cts`, `make route`, `make final`, `make gds` | the later stages, written but not yet run to completion |
| `make checks` | the project's own checks: chain description and pin list, shift simulation through every chain, four-state reset simulation, utilization and chain balance, clock insertion and skew |
| `make signoff` | everything from a clean build folder, then the whole sign-off run |

The test command is `make ci`.

## Open items

The pending list in `signoff/pending` names each check that fails and why. In short: the clock
tree has not completed (insertion above 3.5 ns in its last run), nothing is routed, the readout
port is judged only after the tree, the utilization target needs the outline that the RTL freeze
fixes, and the shift-mode timing and the two IR workloads have not been run.
