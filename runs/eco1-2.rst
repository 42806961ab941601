ECO1 2: first complete trial of the release 1.1 ECO
===================================================

``make eco1`` on the 1.0 final database of this build folder, rebuilt by ``make gds`` from the 1.0
flow of commit 624f13f (its final report gives the same slacks as run clean-7). The scripts were those
of commit 7a3e774 without the tap buffers and with hold delay cells placed at the failing endpoint. The
trial before it, eco1-1, stopped in its first repair session, because the delay cell was looked up
under a name that ``insert_buffer`` does not give it. Its SPEF also missed 766 pins of patch cells
whose names held unescaped brackets, so the insertion now escapes them as the 1.0 names are.

.. code-block:: text

   register u_core.u_moments.ready$_DFF_PN0_ (sg13g2_sdfrbpq_1) ahead of u_core.u_moments.snapshot_product in its chain
   loads moved from the snapshot register to the new enable: 1
   patch cells: 167
   1.0 gates removed as dead: 0
   hold -0.674 ns at u_core.u_registers.rd_data[8]$_DFFE_PN0P_/D: delay cell eco1_shift_slow_hold_0
   final_func_slow: setup wns -0.495 ns tns -0.51 ns, hold wns 0.270 ns
   PASS  frozen       5 of 5 items passed, 48 s
   figures: cells_added=241 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=117
   PASS  equiv        6 of 6 items passed, 36 s

The frozen check passed with no cell moved or removed. Fill cells are not counted, so the 1,936 fill
cells that the first legalization took out (later 262 to 381, once each new cell took the nearest free
run in a row) do not show. These figures are the first ECO trial's, and the configuration's goals are
twice them: at most 482 cells added and 234 nets rerouted. Equivalence with the 1.1 synthesis, the
structure and the crossings checks passed on this database through a copy of the configuration that
pointed at it.

Setup missed in the functional mode at the slow corner for two reasons. Before repair the read
multiplexer's worst path (``read_address`` to ``rd_data[10]``, +0.015 ns in 1.0) had −0.014 ns,
because the patch's taps loaded the ``read_address`` outputs (0.010 to 0.013 pF on bit 6). After
repair it had −0.495 ns, because the two delay cells that shift-mode hold needed on STATUS bit 8, a
backward path from group 1 to group 2, were put at ``rd_data[8]``'s D pin, where the functional read
path passes too.

=======================================  ============  =============
figure                                   1.0 build     eco1-2
=======================================  ============  =============
setup WNS, functional, slow (one corner)  +0.015 ns     −0.495 ns
hold WNS, shift, slow                     +0.145 ns     +0.145 ns
cells added / moved                       -             241 / 0
=======================================  ============  =============
