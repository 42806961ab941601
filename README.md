# Prairie-TBC

Prairie-TBC is a timebase corrector for equivalent-time sampling oscilloscopes, in IHP SG13G2 at a
115 MHz core clock. For every strobe it takes a 14-bit signal sample and 12-bit I and Q samples of a
quadrature reference clock through an asynchronous FIFO, corrects the I/Q pair, takes its phase with
a pipelined CORDIC, unwraps it into time modulo the pattern period and adds the sample into one of
4,096 bins held in eight 512x64 SRAM banks. The host configures the chip over SPI and reads the
averaged record through an 8-bit forwarded-clock port. The chip is one flat level on a
2,880 x 2,170 um die with 76 pads, seal ring and fill, and full scan in eight chains in four
staggered shift-clock groups. The design is given in *Prairie-TBC specification*, its pins and
registers in *Prairie-TBC interface*, what integration and test need in *Prairie-TBC integration*,
and the review of the plan in *Prairie-TBC design review*, all under `doc/`.

![layout](runs/layout.png)

The picture is the sealed and filled GDS of run filler-1, drawn by `flow/snapshot.py`: the pad ring in
grey, the eight banks (pale blue, navy outline) in two columns with the spine between them and a
channel between the banks of each facing pair, the placed standard cells shaded green by density,
the clock trunk in red from the `clk` pad along the south strip and up the spine, the bank and
capture clock branches in orange along the channels, and the clock taps as magenta squares.

## Targets and results

The figures are those of release 1.0 in run clean-7: `make signoff` on a clean clone of commit 624f13f with an
empty build folder (record clean-7), on which release 1.0 stands. Where record clean-7 gives no
figure of its own, the figure is clean-5's (commit b46420e, record clean-5), whose flow stages gave
the same results as clean-7's at every stage that both records list. The rows that name run
scan-enable-1 come from that run, whose 1.0 database has clean-7's final DEF, and run scan-enable-2
gave the same 1.0 figures. The DRC row comes from run filler-1, whose GDS has the present fill and
which gave scan-enable-2's 1.0 sign-off figures again. Release 1.1's figures are in its own section below. Sign-off figures are the `signoff` command's own, at the slow,
typical and fast corners with 5% OCV, in both modes.

| target | specification | measured | state |
|---|---|---|---|
| setup, every mode and corner, extracted | slack not negative | +0.015 ns (functional, slow); shift mode +13.945 ns | met |
| hold, every mode and corner | slack not negative | +0.066 ns (functional, fast), +0.050 ns (shift, fast) | met |
| recovery and removal | slack not negative | worst removal +0.148 ns (fast) | met |
| readout port, 6.7 ns into 10 pF against `clk_rd` | slack not negative | +0.197 ns (slow) | met |
| strobe, SPI and scan port budgets | slack not negative | met in both modes | met |
| port register spread | sign-off clocks check | at most 0.115 ns (`clk_strobe`) and 0.148 ns (a shift group) | met |
| clock slew | 150 ps at the typical corner | 71.37 ps worst | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner in either mode | met |
| clock insertion and skew, extracted | at most 3.5 ns and 0.7 ns | 2.968 ns and 0.489 ns | met |
| bank clock lead (plan: about 0.4 ns) | within the skew limit | 0.313 ns over the group 0 registers, read capture slack +1.033 ns | met |
| throughput | at most 2.0 core cycles per strobe | 2.000 (bench run saturate) | met |
| bench on RTL and on the synthesized and final netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | met |
| coverage of lines and branches | 90% | 98.997% of lines, 98.20% of branches | met |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7%, 90.0% | met |
| equivalence, RTL match, structure | proved, with `test_mode` at 0 | structure passed; equivalence and RTL match fail with `scan_en` free, 4,897 of 5,017 registers differ, because every SCE pin of 1.0 takes `scan_en` alone (run scan-enable-1). With `scan_en` also held at 0 both passed, and the RTL match rested on 20,000 random cycles for 92 of 17,520 compare points (run clean-11) | open, listed |
| `scan_en` ignored while `test_mode` is low (*Prairie-TBC interface*, Pins) | bench run `scan_enable` passes on the final netlist | fails: every flop loads its chain predecessor, 103,368 failed checks on the final netlist (run scan-enable-2); passes on RTL and on the 1.1 final netlist | open, listed |
| clock-domain crossings | every crossing listed with its scheme | 18 of 18 | met |
| logic cells | about 30,000 planned | 38,775 without buffers at `CORDIC_ITERATIONS` = 12 | 12 is the count nearest 30,000 |
| die area | at most 6,249,600 um2 | 6,249,600 um2 (2,880 x 2,170 um) | met |
| macro area | at least 1,200,819 um2 | eight banks, 1,200,819 um2 | met |
| utilization of the core left free by banks and halos | 53% | 53.0% placed; 61.2% on the final database, of which logic 50.9%, clock tree 5.0%, repair buffers 4.4%, hold padding 0.7%, antenna diodes 0.3% | met at placement |
| scan chain balance | within 5% | 615 to 636 flops, 3.4% | met |
| shift simulation through every chain, final netlist | every chain | 8 chains, 1,336 to 1,357 bits each | met |
| memory BIST run, final netlist | all banks pass | 8 banks pass, DONE 96.0 us after the command | met |
| four-state reset simulation | no control output unknown after reset | passed, 400 cycles | met |
| global and detailed routing | no overflow, no violation | none, none | met |
| antennas | no violation | none | met |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; the sign-off counts the ports' own TopMetal2 pins on the bond pads | open, `tool:` row |
| static IR drop, acquisition workload | 1.6% at the workload's power | 0.47% VDD, 0.48% VSS (5.59 and 5.72 mV) at 72.95 mW, taken over the 218.17 us of strobes alone (run scan-enable-1, record ir-acquisition-2) | met |
| static IR drop, shift workload | 1.6% at the workload's power | 0.21% VDD, 0.20% VSS at 56.0 mW | met |
| DRC, density | no marker | none with the kit's main, extra and density rules (run filler-1, commit 51b98ad); the Pad.fR markers inside the bond pad and I/O cell black boxes are not counted | met |
| LVS | clean | 24 of 24 items | met |
| hand-off views | each read back by a tool | 21 views, every read-back check passes | met |

## Status

The design is not signed off. Release 1.0 is frozen with the scan enable fault given under Release
1.0 below, and release 1.1 mends it. Both releases' equivalence compares with `scan_en` free.

Run scan-enable-2 (record scan-enable-2) is `make signoff-steps` of commit 7b18beb on the build folder
of run scan-enable-1, whose 1.0 database was rebuilt from an empty folder with clean-7's final DEF.
It rebuilt the ECO from its repair stage, since only the repair and eco stages had changed, and ran
both sign-offs, the project's own checks on both final databases and both sets of hand-off views.
The two verdicts, as printed:

```
SIGNOFF OPEN prairie_tbc-func (not signed off): 27 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults
SIGNOFF OPEN prairie_tbc_eco1-func (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record
```

Run filler-1 (record filler-1) rebuilt both releases on an empty build folder with the gds stage's
Metal5 fill mended (commit 51b98ad) and ran the same steps with the kit's extra rules added to the
DRC of both sign-off configurations. Its verdicts give the same open rows, and scan-enable-2's
figures again:

```
SIGNOFF OPEN prairie_tbc-func (not signed off): 27 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults
SIGNOFF OPEN prairie_tbc_eco1-func (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults
```

The DRC of both GDS files passes with the main, extra and density rules. On the 1.0 GDS of the
earlier fill the same check fails with 91,366 M5Fil.a1 and 91,366 M5Fil.b markers.

Release 1.0 stays open on equivalence and the RTL match (its scan enable fault) and on the routing
`tool:` row. Release 1.1 closes every check of the sign-off but the routing `tool:` row and the
rerouted-net goal, with setup +0.036 ns and hold +0.050 ns, and the bench run `scan_enable` passes
on its final netlist, where it fails on 1.0's. Both IR cases are met in both releases, with the
acquisition power taken over the strobes alone.

## Release 1.0

Release 1.0 is commit 624f13f and its run clean-7: `make signoff` on a clean clone with an empty
build folder, then `signoff run signoff/prairie_tbc.toml --release` on that run's result. The two
verdicts, as printed:

```
SIGNOFF OPEN prairie_tbc-func (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF FAIL prairie_tbc-func (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults
```

The release bars allow no open row, so the routing row that `make signoff` held open fails there.

| open row | figure | cause |
|---|---|---|
| routing, `top_layer` (`tool:`) | 60 nets above Metal5, for example `arm` on TopMetal2 at (960, 105) um | the ports' own 70 x 70 um pins on TopMetal2 over the bond pads are counted as signal routing; the routed database has no signal wire on TopMetal1 or TopMetal2, and the floorplan check's routing-layer line stands in |

**The chip is not signed off.** Every other check of the sign-off, the project's own scripts and the
hand-off read-back checks passed in run clean-7.

The release 1.0 netlist does not ignore `scan_en` while `test_mode` is low: its SCE pins take
`scan_en` alone, so a 1.0 chip must hold `scan_en` low in functional use and during the memory BIST.
Clean-7 compared equivalence with `scan_en` held at 0 and did not see it. With `scan_en` free, runs
scan-enable-1 and scan-enable-2 ended open on equivalence, the RTL match and routing (26 and 27
checks passed, the second with its record compared), and the equivalence and RTL match rows stand
in `signoff/pending` for the frozen release, as does the project's gate-level run `scan_enable_sim`.

## Release 1.1 (ECO)

Release 1.1 adds automatic moment snapshots (CONTROL.AUTO_SNAPSHOT, STATUS.MOMENTS_READY,
COMMAND.MOMENTS_ACK, ID 0x54424302) as an ECO on the release 1.0 final database. The 1.0 RTL and flow
stay as they are. The RTL and test change is `eco/eco1/release-1.1.patch`, applied by make to a copy
of the sources, and `make eco1` inserts the netlist change into the 1.0 database by query, repairs it
on global-routing parasitics, routes the changed nets, repairs in one-corner sessions, and writes the
final database and GDS under `build/prairie_tbc_eco1/`. Its sign-off configuration is
`signoff/prairie_tbc_eco1.toml`, with a frozen table on the 1.0 final database and its own goals. The
method and the netlist change are in *Prairie-TBC specification* (Release 1.1), the registers in
*Prairie-TBC interface* and the integration notes in *Prairie-TBC integration* (Release 1.1).
The ECO also gates the scan enable tree with `test_mode` (one `sg13g2_and2_1` ahead of the tree's
first buffer), and the 1.1 patch gives the bank capture gates' test enable the same AND in the RTL,
so that 1.1 ignores `scan_en` while `test_mode` is low.

![layout 1.1](runs/layout-1.1.png)

The picture is the sealed and filled 1.1 GDS of run filler-1, drawn by `flow/snapshot.py` as for
the 1.0 picture.

The figures are those of run scan-enable-2 (record scan-enable-2): `make signoff-steps` of commit
7b18beb, whose 1.0 database has clean-7's final DEF and gave clean-7's sign-off figures, and whose ECO
was rebuilt from its repair stage on the insertion and route stages of run scan-enable-1. The 1.1
sign-off wrote its figures to `runs/signoff.csv` in this run, so its record was not compared.

| target | specification | 1.0 (scan-enable-2) | 1.1 (scan-enable-2) | 1.1 state |
|---|---|---|---|---|
| setup, every mode and corner | slack not negative | +0.015 ns | +0.036 ns (functional, slow; the 1.0 read multiplexer path from `read_address[4]` into `rd_data[5]`) | met |
| hold, every mode and corner | slack not negative | +0.050 ns | +0.050 ns (shift, fast), +0.066 ns (functional, fast) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over | met |
| frozen: ports, pins, pin order, outline, placement | unchanged but the listed exception | - | unchanged; 0 cells moved, 1 removed (the dead first buffer of the snapshot enable's tree, the listed exception) | met |
| ECO goals | 0 moved, at most 482 added and 234 rerouted | - | 0 moved, 440 added, 858 nets rerouted (690 in trial eco1-15, whose placement rule was dropped) | rerouted open |
| equivalence and RTL match, `scan_en` free | proved | both fail, 4,897 of 5,017 registers differ (the 1.0 scan enable fault) | passed; 91 of 17,512 RTL match points rest on 20,000 random cycles, not on proof | passed, 91 points not proved |
| `scan_en` ignored while `test_mode` is low | bench run `scan_enable` passes on the final netlist | fails, 103,368 failed checks | passes | met |
| bench on RTL and netlists | every run passes | 17 of 17, 24 of 24 | 17 of 17, 24 of 24 | met |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.997%, 98.20%; 93.3%, 90.0% | 99.01%, 98.24%; 93.3%, 90.0% | met |
| clock-domain crossings | every crossing listed | 18 of 18 | 18 of 18 | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | 2.968 ns, 0.489 ns | 2.978 ns, 0.493 ns | met |
| scan chain balance | within 5% | 615 to 636, 3.3% | 615 to 637, 3.5% | met |
| shift simulation, memory BIST, reset simulation | pass | pass | pass (ID 0x54424302) | met |
| static IR drop, acquisition (over its strobes) and shift | 1.6% | 0.48% at 72.95 mW, 0.21% at 56.0 mW | 0.48% at 73.10 mW, 0.23% at 55.8 mW | met |
| DRC (main, extra and density rules), LVS, antennas | clean | clean (run filler-1) | clean (run filler-1) | met |
| signal layers | Metal1 to Metal5 | `tool:` row | `tool:` row; the floorplan check reads the DEF's wires, Metal1 to Metal5 only | open, `tool:` |

| open row | figure | cause |
|---|---|---|
| 1.0 and 1.1 routing, `top_layer` (`tool:`) | 60 nets above Metal5, for example `arm` on TopMetal2 at (960, 105) um | the ports' own TopMetal2 pins over the bond pads are counted as signal routing; the routed databases have no signal wire above Metal5, and the floorplan check's routing-layer line stands in |
| 1.0 equivalence and RTL match | 4,897 of 5,017 registers differ from the synthesized netlist, 4,742 of 4,891 from the RTL | the frozen 1.0 netlist drives every SCE pin from `scan_en` alone; 1.1 gates it |
| 1.0 `scan_enable_sim` | 103,368 failed checks on the final netlist | the same fault |
| 1.1 goals, `nets_rerouted` | 858 against at most 234 in scan-enable-2; 841 in clean-10 and clean-11; 690 in trial eco1-15, the best figure, not from a clean run | the goal doubles trial eco1-2, whose 241 new nets were unrouted and not counted, so the new nets of that trial's own patch already exceed it. Three attempts were made: holding the 1.0 wires while the changed nets are routed (eco1-13 and clean-10, 841 from clean-9's 1027), placing new cells where those wires leave their pins reachable (eco1-15, 690, dropped because one tap buffer's output then reached 304.8 fF against 300 fF), and merging tap buffers (eco1-16, 646, dropped because its routing left two shorts) |

The ECO's repair stage buffers, beside the 1.0 driver, every gate within a tenth of the 2.507 ns
slew limit and the slowest heavily loaded stage of each failing setup path, since no 1.0 cell may
change. In scan-enable-2 it buffered 13 drivers. One of them recovered a 1.0 read multiplexer path
into `rd_data[10]` from -0.133 ns, after the route stage had laid two of its nets 6 and 7 fF heavier,
and ten of them keep 1.0 gates near the limit from crossing it once the ECO's wires are routed
beside their nets. The eco stage routes its nets along guides from a global route of the nets
without wires, since the repaired database keeps none (record scan-enable-2).

The release runs (`signoff run --release`, each with its own `--out`) of both configurations on
scan-enable-2's databases, started once it had ended, as printed (they read the GDS files of the
earlier fill, and were not run again in filler-1):

```
SIGNOFF FAIL prairie_tbc-func (not signed off): 27 passed; failed: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults
SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults
```

The release bars allow no open row, so the rows above fail there. The 1.1 release run compared the
figures that scan-enable-2 recorded and passed that check.

`.ci/run` passed with HOME set to an empty folder, on clean clones of commit 7b18beb (1693 s, beside
the sign-off run), of commit cf63328 (1760 s, alone on the machine) and of commit 94292bb (1083 s,
alone on another machine), against the 20 minutes that CI aims at.

## Building

Required tools: the `signoff` command (the project's sign-off, version 1.6), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.
`build/` may be a link to a folder elsewhere. Every stage keeps its database under
`build/prairie_tbc/` and reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model and unit tests of 1.0 and of the patched 1.1 copy, the bench run `scan_enable` on RTL, the sign-off's lock, design, bench, coverage and mutant checks of 1.0 and its lock, design and bench checks of 1.1 (1.1's coverage and mutants run in `make signoff`, to keep CI near 20 minutes), the flow through global placement with its constraint checks, the placed design's own checks and the early sign-off run |
| `make place`, `make cts`, `make global-route`, `make route` | synthesis to placement with scan stitching; the clock tree with its repair and the shift-mode hold sessions; global routing with repair on the routed wires; detailed routing with diode rounds |
| `make eco`, `make eco2` | two rounds of repair on the extracted wires of the routed chip, each followed by the router on the changed nets |
| `make final`, `make gds` | extraction and the final reports in both modes; the sealed and filled GDS with `runs/layout.png` |
| `make eco1` | the release 1.1 ECO on the 1.0 final database: patched sources and their synthesis, insertion, routing of the changed nets, repair, final database and GDS with `runs/layout-1.1.png` |
| `make signoff` | everything from an empty build folder for both releases: the 1.0 flow to the GDS, then the ECO, both whole sign-off runs, both shift workloads' IR drop, the project's own checks on both final databases and both sets of hand-off views, with independent steps side by side in pairs and one line for each step in `build/signoff_summary.txt` |
| `make signoff-steps` | the same steps on what the build folder holds, each stage rebuilt only where the content of its inputs changed |
| `make scan-enable-sim`, `make eco1-scan-enable-sim` | the bench run `scan_enable` (`scan_en` high, `test_mode` low) on the final netlist of 1.0 or 1.1, by `tests/gate_sim/run.sh` |
| `make eco1-handoff` | the hand-off views of 1.1 into `build/handoff-1.1/` |
| `make handoff` | the hand-off views of the present build, each read back by a tool |
| `make checks`, `make clock-check`, `make floorplan-check` | the project's own checks on a chosen database |

The test command is `make ci`.

## Hand-off views

`make handoff` writes into `build/handoff/` the views that chip integration and test receive, from the
final database and GDS of the same build, and reads each of them back with a tool (record handoff-1):
the sealed and filled GDS, a LEF abstract, Liberty models of the functional mode at the slow, typical
and fast corners, the scan-inserted netlist without and with supply pins, SPEF of each corner, the SDC
of both modes as applied to the final netlist, the pin list, the chain description, the IR results of
both workloads, and the shift simulation through every chain and the memory BIST run on the final
netlist (records ir-acquisition-1, ir-shift-1, shift-sim-1 and bist-1 for run clean-5). The readout
port has no arcs in the Liberty models, because its clock is generated inside
the chip, so it is timed from the netlist, SPEF and SDC. *Prairie-TBC integration* gives the
supplies, board clocks, pin timing of both modes, reset sequence and the scan and memory BIST
procedures.

## Verification

The testbench in `tb/` was written from *Prairie-TBC interface* and checks every record of each
acquisition against the bit-exact model in `model/`, whose generator writes the cases in
`tests/cases/`. Its workload run drives 55 MS/s over all banks with back-to-back hits on one bin and
gives the activity for power over the window from its first to its last strobe, and its saturate
run measures the throughput. The run `scan_enable`, outside the bench list, holds `scan_en` high
and `test_mode` low throughout and checks a register write and read-back and one acquisition; CI
runs it on RTL and `make signoff` on both final netlists. Unit testbenches under
`tests/unit/` cover each unit, and the model's own tests cover the review findings DR-1, DR-2, DR-9,
DR-10 and DR-11. Count saturation of a bin needs 2^24 hits, which a bench run cannot reach, so it is
tested by the store's unit testbench only.

Four of the sign-off's drawn mutants survive the bench, in 1.0 and in 1.1 alike, and each is seen by a
unit testbench instead (run mut-helper of commit dffdebb, 28 of 30 and 18 of 20 caught):

| mutant | why the bench cannot see it | unit test that sees it |
|---|---|---|
| `u_clocking.shift_mode` inverted | the delay cells have no delay in simulation, so every group clock equals the root whichever way the mux selects | `tbc_clocking_tb` and the structure check of `run_control.sh` |
| `u_mbist.compare1_addr[4]` inverted | it changes only the failing address that MBIST reports, and no bank fails in a bench run | MBIST fault detection in `run_store.sh` |
| `write_pulse` stuck at 1 as the condition of the settings' write | a write then lands one core cycle after SPI edge 40 instead of three, inside the five cycles that the interface allows | `write_held_until_crossed` in `tbc_spi_registers_tb` |
| `u_store.clear_word[4]` inverted | it changes only the order in which the clear visits the words, and a partly cleared bank can never be read | the clear-address checks in `run_store.sh` | The history of the runs and their records are in `runs/`
(`runs/runs.rst` and `runs/history.rst`).
