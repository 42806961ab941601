Clean 4: the closure run
========================

``make signoff`` in a clean clone of commit 8ba122e with an empty build folder, started at 22:27. It
carries the moments unit's digit products (record place-10) and the flow changes of record cts-12:
strings of repair buffers taken out before global routing, a 0.3 ns setup margin in the tree and
global-route repairs, the bank and capture branches set again after the tree and after global
routing, a buffer beside every input pad with far loads, and the eco stage's split of register
outputs that miss a design rule. A first attempt of the same flow (commit 588477b) stopped at the
global-route stage with a floating point exception in ``Opendp::pointOffMacro``, reached from
``insert_buffer`` in the bank clock trim before the session had legalized once; commit 8ba122e
legalizes first.

Stages
------

=============================================  =========================================================
stage                                          figures
=============================================  =========================================================
synthesis                                      38,785 logic cells, 5,017 flops
placement                                      clk_core -0.594 ns (FIFO read mux), 53.0% of the free core, chains 615 to 636 (3.4%), 26 input pads buffered
tree                                           clk_core +0.063 ns, no buffer strings, bank lead 0.596 ns on the estimate
global route, functional repair                bank lead 0.286 ns, capture registers 0.093 ns late, clk_core +0.272 ns, overflow 0
global route, shift sessions                   shift hold +0.116 ns (slow) and +0.051 ns (fast)
detailed routing                               no violation, one antenna left after three diode rounds
eco round 1, extracted before repair           clk_core -2.088 ns (iq_correct diff_i[4])
eco round 1                                    19 drivers sized, 22 buffered, 9 register outputs split, 7 shift hold cells, 650 nets routed again
eco round 2, extracted before repair           clk_core +0.152 ns
eco round 2                                    4 drivers sized, 1 output split, 5 shift hold cells, 77 nets routed again, no violation, no antenna
final                                          clk_core +0.151 ns, shift hold +0.052 ns (fast), design area 2,007,015 um2
=============================================  =========================================================

The extracted -2.088 ns came from the global-route stage. On the functional session's own routes the
path from ``u_registers.shadow_load`` to ``u_iq_correct.diff_i[4]`` had +1.863 ns, the ``sg13g2_xor2_1``
ahead of the register driving 0.132 pF. The readout and shift-mode sessions after it route the chip
again from scratch, and detailed routing follows the last of those routes. There the same xor drove
0.366 pF (a 4.66 ns edge), and the shift-mode hold repair had put a ``sg13g2_dlygate4sd3_1`` (1.08 ns)
on ``shadow_load``, which the specification allows within the functional slack. On the final global
routes the path stood at -1.953 ns:

.. code-block:: text

   global_route_func: setup wns -4.862 ns tns -42.18 ns, hold wns -2.860 ns
     clk_core        0.272 ns  u_core.u_store.rec_data[26]$_DFFE_PN0P_/D
        1    0.366    4.663    3.578   11.371 ^ u_core.u_iq_correct.diff_i[4]$_DFF_PN0__D_sg13g2_xor2_1_X/X (sg13g2_xor2_1)
                                     -1.953   slack (VIOLATED)

The first eco round buffered that xor and closed the path. Commit 91f675e, after this run, adds a
last functional session to the global-route stage that repairs setup again on the routes that
detailed routing follows; on this run's global-route database it took the worst path from -1.746 to
-0.266 ns.

The bank lead: the tree stage set 0.6 ns on the estimate for 0.4 ns on routed lengths, but routing
put the bank pins 0.31 ns later against the group 0 registers, not the 0.13 ns measured in cts-12, and
the global-route stage can only add delay, so the lead stayed at 0.286 ns there.

Sign-off and own checks
-----------------------

The whole sign-off ran on the final database and GDS (about 45 minutes on all cores), followed by the
shift workload's IR case, the project's own checks and the hand-off views:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 145 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_store.u_bank0.u_sram/A_BIST_ADDR[8]
              0.6269 ns (at most 0.5952), u_core.u_store.u_bank1.u_sram/A_BIST_ADDR[8] 0.6257 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 154 s
   FAIL  clocks       23 of 25 items passed, 320 s
         fail slew/func/typ_1p20V_25C: 151.84 ps (at most 150), u_core.u_fifo.drop_toggle$_DFFE_PN0P_/CLK; 1 of 5017 pins over
   OPEN  routing      5 of 6 items passed, 660 s
   PASS  lvs          24 of 24 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 2148 s
   FAIL  record       15 of 16 items passed, 0 s
         fail excepted_endpoints: 11778, recorded as 11702 (within 0.02)
   SIGNOFF FAIL prairie_tbc-func (not signed off): 25 passed; failed: clocks, electrical, record; open: routing

   build            PASS  exit 0
   ir_shift         PASS  ... ir_drop_pct=0.20117 ir_drop_mv=2.414
   shift_sim        PASS  shift simulation: passed
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.0% of the free core, target 53%, chains: 615 to 636 flops, ... insertion 3.070 ns (limit 3.500), skew 0.541 ns (limit 0.700)
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed

The pending list of the commit held the routing ``tool:`` row alone, so the electrical and clocks
misses made the verdict FAIL rather than OPEN. Their rows now stand in ``signoff/pending``. The
electrical miss is on the BIST address pins of banks 0 and 1, whose limit is 0.6 ns at the slow
corner: neither eco round took their drivers, whose edges were under the 1.0 and 1.5 ns that a
driver had to show unless it failed a path, and commit 1e153b7 now takes every driver of a
design-rule miss. The clock miss is on the strobe clock's net ``clknet_4_14_0_u_core.clk_strobe``,
which the tree builder runs from its ``sg13g2_buf_16`` past the register to a leaf buffer 930 um away
and which carries 8 antenna diodes beside the register; no step of the flow repairs a clock pin's
slew. The record check failed because the run was made without ``--record`` after the design had
moved; the figures of the fast checks were recorded afterwards from the same database (``--only``
with ``--record``, out folder record-clean4) into ``runs/signoff.csv``; that partial run wrote 13
figures and gave the same electrical, clocks and routing items, and its goals item erred because the
bench, which measures ``bench_cycles_per_strobe``, was left out of it. The routing row is the
``tool:`` row of earlier runs, seen again with signoff 1.6d.

The memory BIST simulation on the final netlist passed all eight banks (MBIST_RESULT 0x00000003,
DONE 96.0 us after the command), and every hand-off view was read back. The clock check's lines on
the extracted database:

.. code-block:: text

   bank lead 0.362 ns over the mean of 709 group 0 registers at 2.928 ns
   read capture setup slack 1.188 ns at u_core.u_store.u_bank4.dout_q[63]$_DFF_PN0_/D
   insertion 3.070 ns (limit 3.500), skew 0.541 ns (limit 0.700)

=========================================  ================  ================
figure                                     clean-3           clean-4
=========================================  ================  ================
setup WNS, slow, functional                -0.038 ns, 2      +0.151 ns
hold, functional, fast                     +0.018 ns         +0.054 ns
hold, shift, fast                          +0.052 ns         +0.052 ns
slew pins over, slow                       8                 4 (bank BIST address)
capacitance pins over, slow                2                 0
clock slew pins over, typical              0                 1 (151.84 ps)
bank lead after extraction                 0.084 ns          0.362 ns
skew over all sinks, extracted             0.438 ns          0.541 ns
read capture setup slack                   +0.989 ns         +1.188 ns
utilization of the free core, final        61.9%             61.0%
cell area                                  816,937 um2       806,196 um2
=========================================  ================  ================

The clean-3 column's lead, skew and read capture come from the clock check run afterwards on its
final database with its slow extraction; its electrical and slack figures are those of record
clean-3.
