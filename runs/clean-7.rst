Clean 7: the closure run of commit 624f13f
==========================================

``make signoff`` in a clean clone of commit 624f13f with an empty build folder, started at 09:15
and finished at 12:20. The flow is that of commit 8d6eb08 (the later commits change records and
documents only), so the run carries the gds stage's own Metal5 fill and the figures recorded from
clean-5's database. Run clean-6, the same run of commit 8d6eb08, was cut off in its eco stage when
its machine stopped, and none of its results were kept.

Every stage gave the figures of clean-5: 38,775 logic cells and 53.0% at placement, antennas 262,
13, then 0 in the third diode round after detailed routing, clk_core -0.102 ns on the extracted wires
before the first eco round, and +0.015 ns at the final stage. The gds stage was done at 11:27.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN prairie_tbc-func (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

   ir_shift         PASS  ... ir_drop_pct=0.21192 ir_drop_mv=2.543
   shift_sim        PASS  shift simulation: passed
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, ... insertion 2.968 ns (limit 3.500), skew 0.489 ns (limit 0.700)
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed

Every check of the whole sign-off passed except the routing row, whose ``top_layer`` item counts the
ports' own TopMetal2 pins over the bond pads (60 nets, for example ``arm`` at 960, 105 um) and stays
open with its ``tool:`` reason. The drc and record checks that failed in clean-5 passed. The
project's own scripts and every hand-off read-back check passed in the same run.

The clock check on the extracted database and the hand-off's IR view:

.. code-block:: text

   bank lead 0.313 ns over the mean of 709 group 0 registers at 2.846 ns
   read capture setup slack 1.033 ns at u_core.u_store.u_bank4.dout_q[63]$_DFF_PN0_/D
   acquisition  func   67.63     VDD    pass    0.4215    1.6     5.06
   acquisition  func   67.63     VSS    pass    0.44017   1.6     5.28
   scan shift   shift  56.01     VDD    pass    0.21192   1.6     2.54
   scan shift   shift  56.01     VSS    pass    0.20367   1.6     2.44

=========================================  ================  ================
figure                                     clean-5           clean-7
=========================================  ================  ================
setup WNS, slow, functional (final stage)  +0.015 ns         +0.015 ns
hold, shift, fast (final stage)            +0.050 ns         +0.050 ns
hold, functional, fast (hand-off SPEF)     +0.066 ns         +0.066 ns
DRC markers                                1 (M5Fil.h)       0
record items                               15 of 16          16 of 16
IR drop, acquisition                       0.44% at 67.6 mW  0.44% at 67.6 mW
IR drop, shift                             0.21% at 56.0 mW  0.21% at 56.0 mW
bank lead, extracted                       0.313 ns          0.313 ns
insertion, skew                            2.968, 0.489 ns   2.968, 0.489 ns
utilization, final                         61.2%             61.2%
=========================================  ================  ================

The release run was started on this run's result with the sign-off's default out folder, which is
the folder of the signoff step, so that step's report.json was replaced by the release run's. The
lines above are the ones that the signoff step printed into the make log.
