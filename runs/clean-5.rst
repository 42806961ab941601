Clean 5: the closure run of commit b46420e
==========================================

``make signoff`` in a clean clone of commit b46420e with an empty build folder, started at 03:09 and
finished at 06:05. Against clean-4 it carries a last functional setup repair on the final global
routes (commit 91f675e), the eco rounds' design-rule repair of every driver of a miss (1e153b7), a
leaf buffer for each register that the tree builder left on a long branch net (record cts-13), and
up to five diode rounds with a widening margin after each routing.

Stages
------

=============================================  =========================================================
stage                                          figures
=============================================  =========================================================
synthesis, placement                           as clean-4: 38,775 logic cells, 5,017 flops, 53.0% placed
tree                                           4 registers given a leaf buffer, clk_core +0.063 ns, bank lead 0.596 ns on the estimate
global route, functional repair                bank lead 0.316 ns, clk_core +0.181 ns, overflow 0
global route, last functional session          clk_core -1.567 to +0.181 ns (iq_correct diff_i[4])
detailed routing                               no violation; antennas 163, 9, then 0 in the third diode round
eco round 1, extracted before repair           clk_core -0.102 ns (clean-4: -2.088 ns)
eco round 1                                    38 drivers (15 sized, 23 buffered), 6 register outputs split, 11 shift hold cells, 534 nets routed again; antennas 14, 1, 1, then 0 in the fourth round
eco round 2, extracted before repair           clk_core +0.015 ns
eco round 2                                    3 drivers sized, 10 nets routed again, no antenna
final                                          clk_core +0.015 ns, design area 2,009,236 um2
=============================================  =========================================================

The last functional session of the global-route stage removed the loss between the routes that the
repair saw and the routes that detailed routing follows: the extracted chip started the eco stage at
-0.102 ns instead of -2.088 ns. The worst path at the end runs from ``u_registers.read_address[6]``
to ``u_registers.rd_data[10]``, where the first eco round's shift-mode hold repair put a delay cell
(``eco_shift_hold_0``, shift hold +0.024 ns before it), so the functional margin left is small.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        39 of 39 items passed, 146 s
   PASS  clocks       25 of 25 items passed, 332 s
   OPEN  routing      5 of 6 items passed, 772 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          24 of 24 items passed, 1368 s
   FAIL  drc          3 of 4 items passed, 1716 s
         fail rule/M5Fil.h 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
              800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 800.00) in prairie_tbc
   FAIL  record       15 of 16 items passed, 0 s
         fail excepted_endpoints 11782, recorded as 11778 (within 0.02)
   SIGNOFF FAIL prairie_tbc-func (not signed off): 26 passed; failed: drc, record; open: routing

   ir_shift         PASS  ... ir_drop_pct=0.21192 ir_drop_mv=2.543
   shift_sim        PASS  shift simulation: passed
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, ... insertion 2.968 ns (limit 3.500), skew 0.489 ns (limit 0.700)
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed

The electrical and clocks misses of clean-4 are gone at every corner in both modes (worst clock pin
71.4 ps at typical). Two checks failed:

- ``drc``: the marker is the 800 um window centred at (1200, 800) um, over the lower banks and the
  spine. Metal5 and its fill cover 24.8% of it (25.2% in clean-4, which passed with the same fill),
  so the rule had been met by a small margin only. The kit's metal filler puts 1 um squares 2 um
  apart into the gaps between the Metal5 routes there, and its 4 um squares fit only in wide gaps.
  Commit 8d6eb08 replaces the small squares inside the pad ring by 2 um squares on a 3 um pitch and
  1 um squares where those don't fit; on this run's layout the windows over the banks and spine then
  hold 36.6% to 43.7%.
- ``record``: the four leaf buffers of the tree stage add four excepted endpoints, which the record
  compares exactly. The figures of the checks that give them were recorded from this run's database
  (``--only exceptions,slack,power,routing,size,goals,bench --record``, out folder record-clean5;
  its goals item erred because the size and goals checks get their die figures from other checks)
  and committed with 8d6eb08.

The memory BIST simulation on the final netlist passed all eight banks (MBIST_RESULT 0x00000003,
DONE 96.0 us after the command), and every hand-off view was read back. The clock check on the
extracted database:

.. code-block:: text

   bank lead 0.313 ns over the mean of 709 group 0 registers at 2.846 ns
   read capture setup slack 1.033 ns at u_core.u_store.u_bank4.dout_q[63]$_DFF_PN0_/D
   insertion 2.968 ns (limit 3.500), skew 0.489 ns (limit 0.700)

=========================================  ================  ================
figure                                     clean-4           clean-5
=========================================  ================  ================
setup WNS, slow, functional                +0.151 ns         +0.015 ns
hold, functional, fast                     +0.054 ns         +0.066 ns
hold, shift, fast                          +0.052 ns         +0.050 ns
removal, fast                              +0.148 ns         +0.148 ns
readout port, slow                         +0.182 ns         +0.197 ns
slew pins over, slow                       4                 0
clock slew, typical                        151.84 ps         71.37 ps
antenna violations                         0                 0
DRC markers                                0                 1 (M5Fil.h)
IR drop, acquisition                       0.46% at 67.6 mW  0.44% at 67.6 mW
IR drop, shift                             0.20% at 56.0 mW  0.21% at 56.0 mW
bank lead, extracted                       0.362 ns          0.313 ns
read capture slack                         +1.188 ns         +1.033 ns
insertion, skew                            3.070, 0.541 ns   2.968, 0.489 ns
utilization, final                         61.0%             61.2%
=========================================  ================  ================

Trial: the fill of commit 8d6eb08 on this build
-----------------------------------------------

The clone of this run was moved to commit 8d6eb08 and ``make gds`` rebuilt the gds stage alone,
whose inputs' hash had changed with ``flow/fill.py``; every earlier stage kept this run's database.
The fill step took 18 minutes (4,161 of the kit's small Metal5 squares replaced, 70,523 squares of
2 um and 221,876 of 1 um added). The whole sign-off then ran on that build, with the renewed
``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN prairie_tbc-func (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the routing ``tool:`` row passed. This is a trial on a moved clone, not the clean run
that the closure asks for; run clean-6 is that run of commit 8d6eb08.
