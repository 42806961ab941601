Route 1: first routed, filled and sealed chip
=============================================

Detailed routing of global route 2 (commit c702777's flow, eight threads) ended with no violation
after seven passes, in about 38 minutes:

=========  ==========
pass       violations
=========  ==========
0          18,553
1          6,016
2          5,551
3          85
3, again   6, 6, 0
=========  ==========

.. code-block:: text

   Total wire length = 4269252 um.
   Total wire length on LAYER Metal2 = 870720 um.
   Total wire length on LAYER Metal3 = 1465962 um.
   Total wire length on LAYER Metal4 = 747261 um.
   Total wire length on LAYER Metal5 = 1185307 um.
   antenna violations after routing: 36

Two first attempts failed for the route script itself: ``detailed_route -bottom_routing_layer`` is
refused by this OpenROAD (DRT-0509), and diodes added after routing could not be legalized among
the fillers already placed (DPL-0036), so the routed database of that attempt was lost. The route
stage now reports the antenna violations that routing leaves, 36 nets, and writes the database; their
repair (fillers out, diodes, another routing pass) is left for a stage of its own.

The clock tree stage had named each tap's and hub's net after its inverter. In SPEF a net's inner
nodes are written as ``net:N``, and the reader took them for pins of the instance of that name
(STA-1652 on ``clock_hub_g2_southeast:16``), so those nets lost their parasitics. The final stage
now renames such nets (252) before it writes anything.

Timing after extraction, both corners loaded in one session:

.. code-block:: text

   func slow: setup wns -4.540 ns tns -510.59 ns, hold wns -0.135 ns tns -2.16 ns
   func fast: setup wns -1.243 ns tns -10.75 ns, hold wns -0.936 ns tns -7.35 ns
   shift slow: setup wns 11.885 ns tns 0.00 ns, hold wns -0.045 ns tns -0.05 ns
   shift fast: setup wns 16.710 ns tns 0.00 ns, hold wns -0.126 ns tns -1.90 ns
     clk_core       -2.773 ns  u_core.u_store.rec_data[36]$_DFFE_PN0P_/D

The core clock's worst path runs from bank 1's capture registers through the pair multiplexer:
a ``sg13g2_nand2_1`` of bank 0's wrapper drives 0.404 pF (2.74 ns) and a ``sg13g2_nor3_2`` of the
store's pair word 0.274 pF (2.02 ns). Both cells were placed in the channel while it was fenced for
its banks and drive the store's datapath at the far end of the route, so the wires that routing gave
them are far longer than placement estimated and nothing repaired them after global routing. The
readout figures in this session carry the mixed-corner latency; the sign-off times the readout one
corner at a time. The sign-off run on this database is record signoff-1.
