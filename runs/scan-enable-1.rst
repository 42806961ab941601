Scan enable 1: the scan enable gated with test_mode in release 1.1, and the acquisition power window
====================================================================================================

Fault
-----

*Prairie-TBC interface*, Pins, has ``scan_en`` ignored while ``test_mode`` is low, and the scan test
procedure of *Prairie-TBC integration* returns to functional use with ``scan_en`` still high. The
floorplan stage swaps every flop for its scan twin and ties its SCE pin to the ``scan_en`` pad's net,
and the 1.1 ECO joined its new registers to the same tree, so ``test_mode`` never reached SCE. With
``scan_en`` high every flop loads its chain predecessor on every edge of its clock. The RTL has no
scan multiplexers, and equivalence and the gate-level runs held ``scan_en`` at 0, so no check saw it.
The bank capture gates' test enable is ``scan_en`` alone in the RTL as well, which only holds those
gates open.

New bench run ``scan_enable`` (outside the bench list, which is full): ``scan_en`` high and
``test_mode`` low from time 0, a SCRATCH write of 0x12345678 and its read-back, an arm with a
target of 0 and the wait for ``done``, then the case ``dr1_low`` acquired, read out and compared.
On RTL it passes. ``tests/gate_sim/run.sh`` runs it on the netlist of a database. On the 1.0 placed
database (scan-inserted and stitched) it fails from the first cycles, and the run ``regmap`` passes
on the same netlist, so the harness itself works:

.. code-block:: text

   BENCH FAIL at 169.572 ns: rd_clk did not toggle on a core clock edge (3 cycles after rst_n rose)
   BENCH FAIL: 103368 checks failed in run scan_enable
   gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: rd_clk did not toggle ...)
   gate-level run regmap: passed

Each gate-level run took about 7 minutes to build at four threads and 19 to 23 s to simulate.

Mend
----

In the 1.0 database the ``scan_en`` pad drives one ``sg13g2_buf_8`` (``pad_buffer_scan_en1062``),
whose output feeds a tree of 895 buffers to 5,017 flop SCE pins, the eight capture gates' SCE pins
and the shift-mode NAND of the clocking unit. The 1.1 insertion stage puts an ``sg13g2_and2_1``
(``eco1_scan_enable_gate``) of the ``scan_en`` and ``test_mode`` pad nets ahead of that buffer and
places it beside it, at (1365.60, 412.02) um after legalization:

.. code-block:: text

   scan enable tree behind eco1_scan_enable_gate with test_mode, ahead of pad_buffer_scan_en1062

The 1.1 patch gives the capture gates' test enable ``test_mode & scan_en`` in the RTL, so that the RTL
still describes the netlist. ``[[inserted]]`` holds ``test_mode`` alone in both configurations, so
equivalence now compares with ``scan_en`` free.

Timing of the enable, by a script that loads a database and one mode's constraints at the slow
corner and reads the case value of every SCE pin and the paths through the gate (a probe, not
committed). The 1.1 database is the insertion stage's, which holds the gate and every new register;
the later stages add only repair buffers and wires.

=======================================  =====================  =====================
mode                                     1.0 final (5,025 SCE)  1.1 inserted (5,036)
=======================================  =====================  =====================
functional, as constrained               all 0                  all 0, gate output 0
functional, ``scan_en`` case lifted      all X                  all 0, gate output 0
shift                                    all 1                  all 1, gate output 1
=======================================  =====================  =====================

``report_checks -through eco1_scan_enable_gate/X`` finds no path in either mode, since case analysis
holds the gate constant in both. The functional constraints keep their case on ``scan_en``, which
release 1.0 needs and which the frozen flow shares. With it lifted, 1.0's SCE pins are free while
1.1's stay at 0 from ``test_mode``, so in 1.1 that case no longer hides a path.

Run
---

The build folder was empty (a new machine). ``make gds`` of commit 2422c8f, whose release 1.0 inputs
equal those of 8ef6c97, ran from 17:13 to 19:30 beside the work on the ECO, and its final DEF has
clean-11's hash:

.. code-block:: text

   b925f2438142295d3bc03331919e970cdd9eaa8191c134a355ba48d0da6c9229  build/prairie_tbc/final/final.def

``make signoff-steps`` (the steps of ``make signoff`` without emptying the build folder) of commit
8ef6c97 started at 19:31: the 1.0 sign-off beside ``make eco1``. The sign-off record had been emptied
because the power window moves ``power_mw``, so the run recorded the 1.0 figures.

.. code-block:: text

   SIGNOFF OPEN prairie_tbc-func (not signed off): 26 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  equiv        5 of 6 items passed, 442 s
         fail registers: 4897 of 5017 registers' next states differ from the synthesised netlist: u_core.u_clocking.rd_clk, ...
   OPEN  rtl          4 of 6 items passed, 1205 s
         fail registers: 4742 of 4891 registers' next states differ from the RTL: ...
         fail macros: 96 of 2272 macro inputs differ from the RTL: u_core.u_store.u_bank7.u_sram/A_ADDR[0], ...

Both are the fault above, seen now that ``scan_en`` is free, and stand in ``signoff/pending`` for the
frozen release 1.0. Every other figure of 1.0 equals clean-11's: setup +0.015 ns, hold +0.050 ns,
bench 17 of 17, gate-level 24 of 24, coverage 98.997% and 98.20%, mutants 93.3% and 90.0%, DRC, LVS
and antennas clean. Power over the acquisition window is 72.95 mW and the drop 0.47% and 0.48%
(record ir-acquisition-2).

Release 1.1
-----------

``make eco1`` ran beside the 1.0 sign-off from 19:31. The insertion placed 425 cells (328 patch
cells, the tap buffers, the new registers and copies, and the scan enable gate) and removed the one
dead 1.0 buffer of the frozen table's exception. The route stage took five passes, as in eco1-13,
but about 20 minutes each with the 1.0 sign-off and CI beside it, and ended at 21:33 with no
violation and no antenna:

.. code-block:: text

   nets held: 49695, nets to route: 548, with guides: 548
   nets held: 49445, nets to route: 798, with guides: 798
   nets held: 49412, nets to route: 831, with guides: 831
   nets held: 49408, nets to route: 834, with guides: 834
   nets held: 49408, nets to route: 835, with guides: 835
   antenna violations after routing: 0

The repair stage's functional session at the slow corner read -0.133 ns and buffered three slow
drivers, one more than in clean-11, and read -0.223 ns after them. This is the weakness that record
clean-11 lists: the rule buffers the slowest stage of a failing path and does not time the path
again.

.. code-block:: text

   func_slow before: setup wns -0.133 ns tns -0.13 ns, hold wns 0.270 ns tns 0.00 ns
   buffer eco1_func_slow_drive_0 after u_core.u_registers.rd_data[8]$_DFFE_PN0P__D_..., edge 0.804 ns
   buffer eco1_func_slow_drive_1 after u_core.u_registers.soft_reset$_DFFE_PN0P__D_..., edge 2.638 ns
   buffer eco1_func_slow_drive_2 after u_core.u_unwrap.high_carry[21]$_DFF_PN0__D_sg13g2_a21oi_1_Y/Y, edge 2.690 ns
   func_slow after: setup wns -0.223 ns tns -0.22 ns, hold wns 0.270 ns tns 0.00 ns

The eco stage then stopped at 21:35 on its own check for nets to route without a guide:

.. code-block:: text

   nets held: 50240, nets to route: 6, with guides: 5
   1 nets to route have no guide, for example u_core.u_unwrap.high_carry\[21\]$_DFF_PN0__D

The net is the 1.0 D net of ``high_carry[21]``, which the third buffer split. The buffer stands at
the ``sg13g2_a21oi_1`` driver, at (1529.3, 1307.9) um, and the net that keeps the 1.0 name now runs
from the buffer's output to the register's D pin at (2093.7, 1570.8) um, so it is not a net inside
one routing cell. The incremental global route of the eco stage wrote no guide for it, and why was
not traced in this session. It is the
second weakness listed in record clean-11 (a net that the eco stage must route gets no guide), met
now for the first time outside a trial. So ``make eco1`` failed, and the 1.1 sign-off, the 1.1 own
checks and the 1.1 hand-off views of this run failed for want of a final database. The mended 1.1
has no routed final database and no sign-off figures.

The gate-level run could not stand in on the intermediate databases either: on the insertion's and
the repair's, Verilator stops on names that are both a cell and a net (``eco1_read_address_1``, a
register copy and its output net, and ``eco1_func_slow_drive_12``, a repair buffer and its net).
Release 1.1's memory BIST passed on clean-11's final database through the same netlist script, so
a later stage must separate those names, which was not checked either.

As a probe outside the project's checks, the repair stage's netlist (every cell of 1.1, wires not yet
final) was written by the same script and its three clashing repair buffer nets renamed by hand
with a ``_net`` suffix. The 1.1 testbench built against it with the same Verilator command as
``tests/gate_sim/run.sh``:

.. code-block:: text

   [0.000 ns] run scan_enable, core clock 8.696 ns
   [21081.076 ns] case dr1_low: 2000 strobes
   BENCH PASS                          (695 us simulated, 13.7 s)
   regmap: BENCH PASS                  (1 ms simulated, 22.7 s)

So the gate does what it is for in the 1.1 netlist. This is not the final database's result, which
the project's check has to give once ``make eco1`` completes.

The 1.0 project checks of the same run passed, and the gate-level run fails on the 1.0 final
netlist as on the placed one, as it must:

.. code-block:: text

   ir_shift         56.01 mW, drop 0.21192% VDD, 0.20367% VSS
   shift_sim        shift simulation: passed
   scan_enable_sim  gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: rd_clk did not toggle ...), 103368 checks failed (listed)
   reset_sim        reset simulation: passed, every control output known through 400 cycles
   measure          utilization 61.2%, chains 615 to 636 flops (3.4%), insertion 2.968 ns, skew 0.489 ns
   floorplan_check  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)

The run ended at 22:05 with ``make signoff-steps`` failing, as its summary gives (1.1 lines cut):

.. code-block:: text

   build            PASS  exit 0
   signoff          OPEN  prairie_tbc-func (not signed off): 26 passed; open: equiv, rtl, routing; ...
   scan_enable_sim  OPEN  exit 2: gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: ...)
   handoff          PASS  handoff checks: passed
   eco1_build       FAIL  exit 2: 1 nets to route have no guide, for example u_core.u_unwrap.high_carry\[21\]$_DFF_PN0__D
   eco1_signoff     FAIL  FAIL prairie_tbc_eco1-func (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...

Every other 1.1 step failed for want of the final database, except the reset simulation, which
needs none. The failed 1.1 sign-off run wrote four figures of its source checks to
``runs/signoff.csv``; they were taken out again, so that the next whole run records 1.1 in full.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 8ef6c97 in 1389 s, beside the ECO's
route stage.

Not done: the 1.1 sign-off with the gate, its power over the acquisition window, its own checks and
hand-off views, and the release runs of both configurations. The 1.0 release run was started and
stopped after a few minutes to give the ECO its threads.

Next: give a net that the eco stage must route a guide (or keep the repair from splitting a 1.0 net
into one that gets none), time the path again after each repair buffer and take back a buffer that
makes it slower, then rebuild ``make eco1`` and run the whole sign-off.
