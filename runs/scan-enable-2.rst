Scan enable 2: the 1.1 ECO with the scan enable gate reaches its final database
==============================================================================

Run scan-enable-1 stopped the 1.1 ECO in its eco stage on a net without a guide. This run found the
cause, changed the repair and eco stages, and took the whole sign-off of both releases with
``make signoff-steps`` on the build folder of scan-enable-1, whose 1.0 stages and 1.1 insertion and
route stages were kept because their inputs had not changed.

Guide fault
-----------

The eco stage's router follows the guides that ``eco/eco1/unroute.tcl`` writes from the database. A
probe on the repair stage's database showed that the incremental global route in that script routes
nothing:

.. code-block:: text

   nets to route again: 6
   [INFO GRT-0009] rerouting 0 nets.
   [INFO GRT-0014] Routed nets: 0

A session that has run no global route of its own has nothing to reroute incrementally, so every
guide comes from the database. The insertion database still carries the guides of the 1.0 flow, and
the route stage's nets all had one. The repair stage's database is read from DEF after the route
stage and has none, so a net gets a guide there only if a repair session's incremental route made
one. The split net of the buffered ``high_carry[21]`` driver got none. A full ``global_route`` in the
same probe routed exactly the six nets without wires in 5 s and counted the other wires as used
(Metal2 resource 272,601 against 390,074 in the 1.0 global route).

The first fix global-routed the changed nets at the end of each repair session (commit 7a42219). Its
eco stage passed, but the next try stopped in the eco stage's second pass on a held clock net that
the first pass had released after two violations:

.. code-block:: text

   violations: 2, held nets in them: 1, released in all: 1
   nets held: 50239, nets to route: 7, with guides: 6
   1 nets to route have no guide, for example clock_feed_g0_spine0_04475

A released net has no guide in the repaired database either. The eco stage now runs
``eco/eco1/reroute.tcl`` (commit c08c1cf), which takes the wires off the changed and released nets
and runs a global route, so that every net to route gets a guide in every pass. The route stage
keeps ``eco/eco1/unroute.tcl``, since its input has the 1.0 guides, and was not run again.
The repair stage no longer routes.

Setup rule
----------

Before repair, the functional slack at the slow corner was -0.133 ns on a 1.0 read multiplexer path
from ``read_address[6]`` to ``rd_data[10]``. In 1.0 the same path has +0.015 ns. Two of its nets are
heavier after the route stage: the output of ``fanout2913`` (0.065 to 0.071 pF) and the output of a
``sg13g2_nor2_1`` three stages before the register (0.053 to 0.060 pF, 0.651 to 0.721 ns).

The old rule buffered the stage with the largest edge of a failing path, and the session then read a
worse slack (-0.223 ns in scan-enable-1). A probe showed why that reading means nothing: after
``insert_buffer`` the driver still carries its old wire's extracted load and the buffer drives none.

.. code-block:: text

   before   0.060 pF  0.778  0.721   sg13g2_nor2_1
   after    0.060 pF  0.778  0.721   sg13g2_nor2_1
            0.003 pF  0.072  0.389   sg13g2_buf_4   (the new buffer)

The rule now takes, on each failing path, the stage with the largest delay among gates whose edge
reaches 0.5 ns and whose hold slack in the session covers that delay (commit b858b03). Here it is
the ``sg13g2_nor2_1`` of 0.721 ns. Its hold slack through it was at least 0.699 ns in every mode and
corner. The slack that the session prints after the buffers (-0.346 ns) is still no measure. The
final stage's extraction gave +0.037 ns.

Slew limit
----------

That try (commit c08c1cf) ended with one slew miss in the final stage's report, on a 1.0 gate that
no stage had touched:

.. code-block:: text

   u_core.u_unwrap.time_next[25]_sg13g2_a21oi_1_Y/Y    2.51    2.64   -0.13 (VIOLATED)

Its net is 0.1653 pF in 1.0 and after the route stage, and 0.1778 pF once the eco stage had routed
the changed nets beside it. The repair session read 2.46 ns. Ten 1.0 drivers read 2.25 ns or more on
the repair stage's extraction. The repair session now buffers every driver within a tenth of the
2.507 ns limit (commit 7b18beb).

The run
-------

``make signoff-steps`` of commit 7b18beb started at 23:22. The repair stage buffered 13 drivers: the
``rd_data[10]`` stage, the soft reset decode and ``high_carry[21]`` gates over the limit as before, and
ten near it (two MBIST compare gates, one ``bank_din`` gate, three bank 2 read multiplexer gates, the
``time_next[25]``, ``scaled_time[52]``, ``out_phase[13]`` and ``rd_data[26]`` gates). The functional
session at the fast corner then put two delay cells ahead of the ``bank_din[37]`` buffer for the
bank's input hold (0.034 ns). The eco stage routed 28 nets, released 7 held nets after 10 violations
(two of them clock nets), routed 35 nets in its second pass with no violation, and added no diode.
The final stage's reports:

.. code-block:: text

   func slow: setup wns 0.036 ns tns 0.00 ns, hold wns 0.270 ns tns 0.00 ns
   func fast: setup wns 1.113 ns tns 0.00 ns, hold wns 0.066 ns tns 0.00 ns
   shift slow: setup wns 13.954 ns tns 0.00 ns, hold wns 0.145 ns tns 0.00 ns
   shift fast: setup wns 17.668 ns tns 0.00 ns, hold wns 0.050 ns tns 0.00 ns

with no slew or capacitance miss outside the output pads' board load.

Release 1.0 signed off as in scan-enable-1, now with its record compared:

.. code-block:: text

   SIGNOFF OPEN prairie_tbc-func (not signed off): 27 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults

setup +0.01493 ns, hold +0.050441 ns, power 72.947 mW, and the same equivalence and RTL match
failures, which ``signoff/pending`` lists for the frozen release.

CI (``.ci/run`` with HOME an empty folder and only PATH and PDK_ROOT set) passed on a clean clone of
commit 7b18beb in 1693 s, beside this run.

Release 1.1 sign-off
--------------------

The 1.1 sign-off started once the 1.0 sign-off had ended, and ended at 01:15:

.. code-block:: text

   SIGNOFF OPEN prairie_tbc_eco1-func (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed          note: compared only with test_mode = 0
   PASS  rtl          7 of 7 items passed          note: 91 of 17512 compare points rest on 20000 random cycles
   OPEN  goals        5 of 6 items passed
         cells_moved 0 (at most 0), cells_added 440 (at most 482)
         fail nets_rerouted: 858 (at most 234)

Equivalence and the RTL match now pass with ``scan_en`` free, which 1.0's fail. The routing row is the
``tool:`` row that 1.0 has. The rerouted-net goal stays open in ``signoff/pending`` with 690 (trial
eco1-15) as its best figure; this run's 858 against clean-11's 841 are the nets of the 13 repair
buffers and the 7 held nets that the eco stage released.

=====================================  ===================  ===================
figure                                 1.1, clean-11        1.1, scan-enable-2
=====================================  ===================  ===================
setup (functional, slow)               +0.0005 ns           +0.0355 ns
hold (shift, fast)                     +0.050 ns            +0.0501 ns
cells added, nets rerouted             429, 841             440, 858
power, acquisition                     67.8 mW (whole run)  73.10 mW (strobes)
IR drop, acquisition                   0.44%                0.466%, 0.478%
IR drop, shift, at 55.8 mW             0.23%                0.234%, 0.204%
coverage, lines and branches           99.01%, 98.24%       99.01%, 98.24%
mutants, all and control               93.3%, 90.0%         93.3%, 90.0%
clock insertion, skew                  2.979 ns, 0.493 ns   2.978 ns, 0.493 ns
chains                                 615 to 637           615 to 637 (3.5%)
=====================================  ===================  ===================

The worst setup path is again the 1.0 read multiplexer path from ``read_address[4]`` into
``rd_data[5]``. The project's checks on the 1.1 final database:

.. code-block:: text

   eco1_shift_sim        shift simulation: passed (8 chains)
   eco1_reset_sim        reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim         memory BIST: passed, 8 banks
   eco1_scan_enable_sim  [21081.076 ns] case dr1_low: 2000 strobes
                         BENCH PASS
                         gate-level run scan_enable: passed
   eco1_measure          utilization 61.6%, chains 615 to 637 flops (3.6%), insertion 2.978 ns, skew 0.493 ns
   eco1_floorplan_check  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed

The bench run ``scan_enable`` (``scan_en`` high and ``test_mode`` low through the whole run) passes
on the 1.1 final netlist, and on the 1.0 final netlist of the same run it fails as before with
103,368 failed checks. Verilator built the 1.1 final netlist without a hand edit; the repair buffers'
nets now carry a ``_net`` suffix, and the final stage renames any net that shares a cell's name.

The run ended at 01:55, as its summary gives (figure lists cut):

.. code-block:: text

   build            PASS  exit 0
   signoff          OPEN  prairie_tbc-func (not signed off): 27 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, l
   ir_shift         PASS  power_mw=56.008 power_mw=25.971 power_mw=30.021 power_mw=0.015305 power_mw=8.1622 power_mw=16.649 power_mw=
   shift_sim        PASS  shift simulation: passed
   scan_enable_sim  OPEN  exit 2: gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: rd_clk did not toggle on a core clock
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, target 53%, chains: 615 to 636 flops, the longest 3.4% longer than the
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed
   eco1_build       PASS  exit 0
   eco1_signoff     OPEN  prairie_tbc_eco1-func (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, f
   eco1_ir_shift    PASS  power_mw=55.813 power_mw=26.026 power_mw=29.772 power_mw=0.015369 power_mw=8.181 power_mw=16.784 power_mw=1
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_scan_enable_sim PASS  gate-level run scan_enable: passed
   eco1_measure     PASS  utilization: 61.6% of the free core, target 53%, chains: 615 to 637 flops, the longest 3.6% longer than the
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

The open rows are the two sign-offs, with the items listed above, and 1.0's ``scan_enable_sim``, the
listed fault of the frozen release. Every other step passed.

Release runs
------------

``signoff run --release`` of both configurations, each with its own ``--out``, started at 01:22
beside the last steps of the run, at three threads each, and ended by 02:39:

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 27 passed; failed: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

The release bars allow no open row. The 1.1 run compared its figures with those that the whole run
had just recorded, and its record check passed (18 of 18 items).

CI passed again on a clean clone of commit cf63328, alone on the machine, in 1760 s. Both figures are
above the 20 minutes that CI aims at.
