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

The picture is the placed design of run place-6 (commit af63e48): the pad ring, the eight banks in
two columns with the spine between them, and the power grid.

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are
in place and meet the core clock at placement. On the committed RTL the clock tree misses
insertion (3.645 ns) and skew (0.950 ns), setup after it is 1.67 ns short, and global routing
overflows. Nothing has been routed, no GDS exists and no whole sign-off run has been made. The logic came out at 39,617 cells against the plan's
22,200, and the floorplan does not hold it at the planned density. The RTL freeze has not been
declared.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock setup, slow corner, placed | 8.696 ns, WNS no worse than -0.43 ns at placement | clk_core WNS +0.184 ns, TNS 0 | af63e48, place-6 | met at placement |
| core clock setup after the clock tree | slack not negative | -1.667 ns, TNS -19.48 ns | af63e48, cts-7 | open |
| shift mode after the clock tree, slow and fast | slack not negative | setup +10.284 and +16.067 ns, hold +0.202 and +0.058 ns | af63e48, cts-7 | met after the tree, not yet routed |
| readout port, 6.7 ns into 10 pF against clk_rd | slack not negative | +0.83 ns after the tree, slow corner alone (-3.811 ns with ideal clocks at placement) | af63e48, cts-7 | met after the tree, not yet routed |
| hold, fast corner | slack not negative | +0.079 ns after the tree | af63e48, cts-7 | met after the tree, not yet routed |
| throughput | at most 2.0 core cycles per strobe | 2.000 (`FIGURE cycles_per_strobe`, bench run saturate) | e6e82ea, sign-off bench check in CI | met |
| bench on RTL | every run passes | 11 of 11 runs pass | e6e82ea, sign-off bench check in CI | met |
| bench on the synthesized netlist | every run passes from random starts | 11 of 11 runs, from three random starts and all ones, on a netlist with bus ports kept | 47bfb65 with one synthesis line removed, gatesim-1 | open: the flow's own netlist splits the bus ports |
| coverage of lines and branches | 90% | passed (sign-off check `coverage`) | e6e82ea, CI | met |
| mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 18 of 20 caught | e6e82ea, CI | met |
| logic cells | about 30,000 planned, sign-off size limit 90,000 | 39,617 without buffers, CORDIC_ITERATIONS = 12 | af63e48, synth-1 | 12 is the count nearest 30,000 |
| macro area | at least 1,200,819 um2 | eight banks of 150,102.4 um2 | af63e48 | met by construction, not yet measured by sign-off |
| scan chain balance | within 5% | 615 to 631 flops, 2.6% | af63e48, place-4 | met at placement |
| regional utilization of the plan | north strip 55%, spine 45%, channels 25% (10 points allowed) | 70.1%, 56.1%, channel rows 96.4% | af63e48, place-4 | open, listed |
| utilization of the core left free by macros and halos | 53% | 57.1% at a 2,000 x 1,376 um core | af63e48, place-4 | open: the outline is fixed at RTL freeze |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | 3.645 ns and 0.950 ns, bank clock pins 0.43 ns ahead of the registers (3.359 and 0.650 ns on the earlier RTL, cts-4) | af63e48, cts-7 | open, listed |
| global routing | no overflow | 48,287 after three rounds | af63e48, place-6 | open |
| static IR drop, two workloads | 1.6% at each workload's power | not run | | open |
| routing, DRC, LVS, antennas, GDS | clean | not run | | open |

Figures from runs under build/ were read from the reports named in `runs/`. Each run record gives
the tool's own lines. The rows marked CI come from a run of `.ci/run` in a clean checkout of commit
e6e82ea with an empty HOME, which passed in 20 minutes.

## Verification

The testbench in `tb/` was written from `doc/interface.rst` and checks every record of each
acquisition against the bit-exact model in `model/`, whose generator writes the cases in
`tests/cases/`. Its runs are workload (55 MS/s over all banks with back-to-back hits on one bin,
the activity for power), saturate (the throughput figure), unwrap (the DR-1 cases, M = 66 and a wide
pattern period), modes (the DR-4 refusals), regmap (the register map and DR-7), resets, mbist,
overflow, testmode, moments and phase (an arm while strobes flow). Count saturation of a bin needs
2^24 hits, which a bench run cannot reach. It is tested by the store's unit testbench only.

A further run, shift_workload, fills every scan chain with alternating bits and then shifts at
25 MHz, as the activity for the power of shift mode. It is left out of the bench's list because the
chains exist only in the netlist after placement, so on the RTL it checks nothing. The sign-off's
shift variant names it, and counts its power between the FIGURE lines shift_start_ns and
shift_end_ns that the run prints.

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
| `make signoff` | everything from a clean build folder: the flow to the GDS, the whole sign-off run, the shift workload's power and IR drop, and the project's own checks on the final database, each run whatever the others gave, with one line for each in `build/signoff_summary.txt` |
| `make ir-shift` | the sign-off's power and IR checks on the shift workload (`-D variant=shift`), once a whole run has made the final database |

The test command is `make ci`.

## Open items

The pending list in `signoff/pending` names each check known to fail and why: two of the project's
own checks and the sign-off's gate simulation. No whole sign-off run has been made, so the
command's other misses are not listed yet. In short:

- The logic is 39,617 cells against 22,200 planned. The plan's regions and the present outline do
  not hold it, global routing overflows (48,287 after three rounds, place-6), and the utilization of
  the free core is 57.1% against 53%. Either the logic is reduced or the outline grows, and that
  decision comes with the RTL freeze.
- The clock tree on the committed RTL misses insertion and skew because group 0's tree reaches
  from the spine to the readout at the east edge (cts-7).
- Setup after the tree is 1.67 ns short on the bank enables and the unwrap's adders, made worse by
  legalization after repair (cts-7).
- Hold repair in shift mode puts delay cells on the shared ends of the read-back and coefficient
  paths, which costs functional setup (cts-7).
- Gate-level simulation cannot start on the flow's netlist, which splits the bus ports into single
  bits (`splitnets -ports` in the synthesis script). Without that step every bench run passed on
  the synthesized netlist from three random starts and from all ones (run gatesim-1), but four
  scripts still look ports up by their split names, so the change is not in the flow yet.
- Count saturation of a bin (2^24 hits) is tested by the store's unit testbench only.
- Nothing is routed, so routing, DRC, LVS, antennas, IR drop for both workloads, power, equivalence
  and the GDS with seal ring and fill are not run.
