ECO1 8: the window's next value in the patch, and the ECO's sign-off
====================================================================

``make eco1`` of commit 2aef0e7 on the base-8 database, then ``signoff run
signoff/prairie_tbc_eco1.toml -j 6 --out build/signoff/prairie_tbc_eco1-func``, the shift workload's
IR case (``make eco1-ir-shift``) and the project's own checks on the final database.

.. code-block:: text

   tap buffers: 53
   patch cells: 388
   cells added: 452
   func_slow before: setup wns -4.028 ns tns -8.92 ns, hold wns 0.270 ns tns 0.00 ns
   func_slow after: setup wns -1.250 ns tns -2.20 ns, hold wns 0.270 ns tns 0.00 ns
   final_func_slow: setup wns -1.128 ns tns -2.07 ns, hold wns 0.270 ns
   FAIL  slack        38 of 39 items passed, 144 s
         fail setup/func/slow_1p08V_125C: -1.1277 ns (at least 0), u_core.u_registers.u_wr_sync.q$_DFF_PN0_/Q
              to u_core.u_moments.accept$_DFF_PN0_/D; 8 of 11274 endpoints miss, by 2.071 ns in all
   FAIL  electrical   11 of 19 items passed, 143 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_registers.moments_ack$_DFF_PN0_/D 2.984 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_4_9__f_clock_tap_g2_south_strip3/X 14 (at most 8)
   FAIL  equiv        5 of 6 items passed, 879 s
         fail registers: 2 of 5034 registers' next states differ from the synthesised netlist: u_core.u_moments.accept, u_core.u_moments.auto_take
   FAIL  goals        5 of 6 items passed, 0 s
         fail nets_rerouted: 1091 (at most 234)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 24 passed; failed: equiv, rtl, slack, electrical, goals, record; open: routing; not applicable: rebuilt, levels, faults

Passed: lock, design, size, structure, antenna, placement, grid, bench (17 of 17), parasitics,
crossings (18 of 18), corners, macros, frozen (0 cells moved or removed, 461 added), coverage (99.01%
of lines, 98.24% of branches), clocks, constrained, sdc, exceptions, power, ir (0.44% at 67.8 mW),
gatesim (24 of 24), lvs (24 of 24), mutants (93.3%, 90.0% in control logic, both mutants drawn in the
new logic caught) and drc. The routing row is open on its ``tool:`` item alone. The shift workload's IR
case gave 0.21% at 55.9 mW. The project's own checks on the final database passed: shift simulation
through every chain, reset simulation, memory BIST (ID 0x54424302, 8 banks, DONE 96.0 us after the
command), measurements (61.6% of the free core, chains 615 to 637 flops, 3.6%), clock check (insertion
2.975 ns, skew 0.492 ns, bank lead 0.314 ns, read capture +1.031 ns) and floorplan check.

The patch's own window decode took the look-ahead off the 1.0 write decode, but its 24 selects and
compare ran across the chip with weak cells on long wires (an ``o21ai_1`` at 1.392 ns and a ``nor4_2``
at 1.739 ns), and sizing in place could not recover it. The equivalence and RTL checks found the patch's
compare wrong in a state that the count never reaches: the patch added the accepted strobe to the count
in 25 bits, where the RTL's count wraps at 2^24, so at a count of 2^24 − 1 with a strobe accepted the
two disagree. The patch now adds in 24 bits (run eco1-9). The 1,091 nets rerouted, against 117 in
eco1-2, come from the larger patch and its taps, whose routes the detailed router cleared space for
among the 1.0 wires. The design-rule misses are the moments acknowledge's long net and the clock leaf
that the seven read address copies joined. The record check needs a ``--record`` run of this
configuration, which was not made.

``make eco1-handoff`` wrote the 21 views of 1.1 into ``build/handoff-1.1`` and every read-back check
passed, after two fixes to the views script that its first run showed: the views had been named
after the sign-off configuration, and the IR view refused a report that also lists the ECO's start
database.

=======================================  ============  =============  =============
figure                                   1.0 build     eco1-7         eco1-8
=======================================  ============  =============  =============
setup WNS, functional, slow               +0.015 ns     −0.690 ns      −1.128 ns
hold WNS, shift, fast                     +0.050 ns     +0.050 ns      +0.050 ns
cells added / moved / removed             -             357 (flow)     461 / 0 / 0
nets rerouted                             -             -              1,091
=======================================  ============  =============  =============
