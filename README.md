# Prairie-TBC

Prairie-TBC is a timebase corrector for equivalent-time sampling oscilloscopes, in IHP SG13G2 at a
115 MHz core clock. For every strobe it takes a 14-bit signal sample and 12-bit I and Q samples of
a quadrature reference clock through an asynchronous FIFO, corrects the I/Q pair, takes its phase
with a pipelined CORDIC, unwraps it into time modulo the pattern period and adds the sample into
one of 4,096 bins held in eight 512x64 SRAM banks. The host configures the chip over SPI and reads
the averaged record through an 8-bit forwarded-clock port. The chip has 76 pads and full scan with
eight chains in four staggered shift-clock groups. The design is described in
*Prairie-TBC specification*, its pins and registers in *Prairie-TBC interface*, and the review of
the plan in *Prairie-TBC design review*, all under `doc/`.

![layout](runs/layout.png)

The picture is the sealed and filled GDS of run route-1 (commit ee4e613): the pad ring, the eight
banks in two columns with the spine between them, and the core filled with logic, fill and power
straps.

## Status

The design is not signed off. This pass took the whole chip from synthesis to a routed, sealed and
filled GDS with no routing violation (run route-1, commit ee4e613) and made the first whole sign-off
run on it (record signoff-1), which ended SIGNOFF FAIL with 22 checks passed, DRC and LVS among
them. The failing checks are crossings, routing, antenna, slack, clocks and electrical, each now
in `signoff/pending` with its figure and cause, and gatesim, which failed only because its old
pending row had to go (every bench run passed on both netlists). The run was not repeated with the
new pending list. The main open items are timing after routing (setup -3.646 ns, recovery
-0.799 ns, small hold misses), slew, capacitance and fanout on nets that routing made long, 36
antenna violations and clock skew after extraction (0.791 ns); see Open items.

The RTL is frozen at commit af63e48: nothing under `rtl/` has changed since, and the runs of this
pass called for no RTL change. The outline that 53% utilization gives is derived in
*Prairie-TBC specification* (Chip and floorplan, Core): a core of 2,080 x 1,370 um, whose free area the
placed logic fills to 53.2%, and a die of 2,880 x 2,170 um. Later RTL changes need a reason from a
report, a review or a failing test.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock setup, slow corner, placed | 8.696 ns, WNS no worse than -0.43 ns at placement | clk_core WNS -0.383 ns | 8ed75e5, place-8 | met at placement |
| core clock setup after the clock tree | slack not negative | -0.137 ns, both corners loaded | 7c20e34, cts-9 | open |
| setup, hold and recovery after routing, every mode and corner | slack not negative | setup -3.646 ns, recovery -0.799 ns, hold -0.1025 ns at worst; shift setup met | ee4e613, signoff-1 | open, listed |
| readout port, 6.7 ns into 10 pF against clk_rd | slack not negative | +0.323 ns at the slow corner (rd_data[6]) | ee4e613, signoff-1 | met |
| slew, capacitance, fanout | Liberty and SDC limits | 437, 128 and 37 pins over | ee4e613, signoff-1 | open, listed |
| throughput | at most 2.0 core cycles per strobe | 2.000 (`FIGURE cycles_per_strobe`, bench run saturate) | ee4e613, signoff-1 goals | met |
| bench on RTL | every run passes | 12 of 12 runs | ee4e613, signoff-1 and CI | met |
| bench on the synthesized and final netlists | every run from random starts and all ones | every run passes | ee4e613, signoff-1 | met |
| coverage of lines and branches | 90% | passed (sign-off check `coverage`) | ee4e613, signoff-1 and CI | met |
| mutants | 85% of 30, 70% of 20 in control logic | passed | ee4e613, signoff-1 and CI | met |
| equivalence, RTL match, structure | proved | passed | ee4e613, signoff-1 | met |
| clock-domain crossings | every crossing listed with its scheme | 51 unlisted (merged Gray bit, soft reset, SPI frame enable) | ee4e613, signoff-1 | open, listed |
| logic cells | about 30,000 planned; the sign-off allows 1.5 times the locked 60,000 | 39,617 without buffers, CORDIC_ITERATIONS = 12 | af63e48, synth-1 | 12 is the count nearest 30,000 |
| macro area | at least 1,200,819 um2 | 1,200,819 um2, eight banks | ee4e613, signoff-1 goals | met |
| scan chain balance | within 5% | 615 to 631 flops, 2.6% | ee4e613, route-1 | met |
| shift simulation through every chain | every chain | 8 chains, 1,327 bits each, on the final netlist | c9607d5, route-1 | met |
| four-state reset simulation | no control output unknown after reset | passed, 400 cycles | c9607d5 | met |
| regional utilization | every region's rows within 10 points of 53% | 50.0% to 60.8% | 8ed75e5, place-8 | met |
| utilization of the core left free by macros and halos | 53% | 53.2% placed (the outline), 61.0% after routing | aece208, place-7; ee4e613, route-1 | met at placement |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | 3.442 and 0.552 ns after the tree; 3.424 and 0.791 ns extracted after routing | 7c20e34, cts-9; ee4e613, route-1 | open, listed |
| global routing | no overflow | none after 15 rounds | c702777, global-route-2 | met |
| detailed routing | no violation | none | ee4e613, route-1 | met |
| antennas | no violation | 36 nets | ee4e613, signoff-1 | open, listed |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; the sign-off counts the bond pads' TopMetal2 pins | ee4e613, signoff-1 | open, tool |
| static IR drop, acquisition workload | 1.6% at the workload's power | 0.491% (5.89 mV) at 66.5 mW | ee4e613, signoff-1 | met |
| static IR drop, shift workload | 1.6% at the workload's power | 0.205% VDD, 0.208% VSS at 55.4 mW | ee4e613, `make ir-shift` | met |
| DRC, density | no marker | none with the main rules and the density rules; the extra rules left out as at a release, and 844 Pad.fR markers where the bond pads meet their I/O cells noted and not counted by the sign-off | ee4e613, signoff-1 | met |
| LVS | clean | 24 of 24 items | ee4e613, signoff-1 | met |

Figures from runs under build/ were read from the reports named in `runs/`, and each run record
gives the tool's own lines. The rows marked CI come from a run of `.ci/run` in a clean clone of
commit c5d02cb with an empty HOME, which passed in 15 minutes.

## Verification

The testbench in `tb/` was written from *Prairie-TBC interface* and checks every record of each
acquisition against the bit-exact model in `model/`, whose generator writes the cases in
`tests/cases/`. Its runs are workload (55 MS/s over all banks with back-to-back hits on one bin,
the activity for power), saturate (the throughput figure), unwrap (the DR-1 cases, M = 66 and a wide
pattern period), modes (the DR-4 refusals), regmap (the register map and DR-7), resets, mbist,
overflow, testmode, moments, phase (an arm while strobes flow) and rearm (DR-11, arms that shrink the
pattern period while strobes flow). Count saturation of a bin needs 2^24 hits, which a bench run
cannot reach. It is tested by the store's unit testbench only.

A further run, shift_workload, fills every scan chain with alternating bits and then shifts at
25 MHz, as the activity for the power of shift mode. It is left out of the bench's list because the
chains exist only in the netlist after placement, so on the RTL it checks nothing. The sign-off's
shift variant names it, and counts its power between the FIGURE lines shift_start_ns and
shift_end_ns that the run prints.

Unit testbenches under `tests/unit/` cover each unit, and the model's own tests cover DR-1, DR-2,
DR-9, DR-10 and DR-11 (`python3 -m unittest model.test_model`).

## Building

Required tools: the `signoff` command (the project's sign-off, version 1.6), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.
`build/` may be a link to a folder elsewhere; every stage reruns when the content of its inputs
changes.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model and unit tests, the sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, the placed-design checks and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each stage with its own database under `build/prairie_tbc/` |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | clock tree with timing repair, global routing with antenna repair, detailed routing (eight threads), extraction and the final reports in both modes, and the sealed, filled GDS with `runs/layout.png` |
| `make checks` | the project's own checks: chain description and pin list, shift simulation through every chain, four-state reset simulation, utilization and chain balance, clock insertion and skew |
| `make clock-check`, `make floorplan-check` | insertion and skew over every clk_core sink after the tree, and the floorplan and scan targets of the placed design |
| `make signoff` | everything from a clean build folder: the flow to the GDS, the whole sign-off run, the shift workload's power and IR drop, and the project's own checks on the final database, each run whatever the others gave, with one line for each in `build/signoff_summary.txt` |
| `make ir-shift` | the sign-off's power and IR checks on the shift workload (`-D variant=shift`), once a whole run has made the final database |

The test command is `make ci`.

## Open items

The pending list in `signoff/pending` gives each failing check of the whole sign-off run
(signoff-1) and each failing own check with its figure and cause. In short:

- Timing after routing. Setup is 3.65 ns short on the read-record paths from the capture registers
  through the pair multiplexer, recovery 0.80 ns on the core reset's long wires, and a few hold paths
  up to 0.10 ns. Cells placed in the fenced channels drive the store's datapath over wires that
  routing made far longer than placement estimated, and the flow has no repair after global
  routing. The same wires break slew and capacitance limits. The next step is repair after routing
  (design rules, setup and hold with extracted parasitics, then an incremental route) as a scripted
  stage on the routed database.
- 36 nets break antenna rules after routing. Diodes after routing need the fillers out and another
  routing pass, which is to be a stage of its own.
- Clock skew after extraction is 0.791 ns against 0.7 ns, and the bank clock pins lead the registers
  by 0.07 ns rather than the planned 0.4 ns. Before routing the tree met both limits.
- 51 crossings need entries: synthesis merged the top bit of each Gray pointer with its binary
  count, and the soft reset and the SPI frame enable have none. The frame enable's structure must be
  checked against the reset scheme first.
- In shift mode the scan port registers' clocks spread by 1.9 ns against the sign-off's 1.2 ns. The
  eight chains end in four groups whose shift clocks are staggered by design, one step (about
  1.55 ns at the slow corner) apart, so the check and the specification's staggered shift cannot
  both hold as they stand.
- The sign-off counts the bond pads' TopMetal2 pins as signal routing above Metal5 (a `tool:` row).
  No signal wire lies above Metal5 in the routed database, which the route record and the floorplan
  check's layer line show.
- Count saturation of a bin (2^24 hits) is tested by the store's unit testbench only.
- `make signoff` was written and its steps were run one by one in this pass, not end to end from a
  clean checkout, which takes about three hours.
