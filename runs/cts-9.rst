Clock tree 9: trees per area, fed from hubs along the spine and strips
=====================================================================

Placement 8 is placement 7 with each channel fenced for its pair's capture registers and bank
drivers during global placement (three rounds of global routing on the placed design: 2,064
overflow against 5,710, in a scratch copy of the same flow). Its core clock slack at placement is
-0.383 ns (``u_mbist.compare3_mismatch``), against +0.011 ns without the channel fences. This tree is
built per area as described in tree 8. The clock check passes:

.. code-block:: text

   taps before balancing: 2.552 to 3.537 ns
   taps after balancing: 3.485 to 3.589 ns
   group arrivals: 3.540 3.547 3.527 3.532 ns
   bank clock pins at 3.190 ns, capture registers at 3.578 ns, group 0 registers at 3.544 ns
   sinks: 4232 registers, 16 bank clock pins, times from the clk bond pin at 0.297 ns
   earliest: 2.890 ns at u_core.u_unwrap.scaled_time[41]$_DFF_PN0_/CLK
   latest: 3.442 ns at u_core.u_store.u_bank4.dout_q[59]$_DFF_PN0_/CLK
   mean register arrival 3.285 ns, mean bank pin arrival 3.108 ns
   insertion 3.442 ns (limit 3.500), skew 0.552 ns (limit 0.700)

==========================  ==========  ==========
figure                      tree 7      tree 9
==========================  ==========  ==========
insertion                   3.645 ns    3.442 ns
skew                        0.950 ns    0.552 ns
bank pins ahead of mean     0.43 ns     0.18 ns
core clock setup            -1.667 ns   -0.137 ns
shift setup, hold           met         +10.184 ns, +0.031 ns
==========================  ==========  ==========

Tree 7's figures count from the clk port, with the board driver's model (0.297 ns) inside; tree 9's
count from the pad's bond pin. The bank pins lead the registers by 0.18 ns rather than the planned
0.4 ns, because timing repair after the branch was balanced moved the register mean. The insertion
has 58 ps of margin before routing. Core clock setup after the tree is -0.137 ns in the session that
loads both corners (``u_moments.product_iq_high``), and the capture registers of bank 4 miss
recovery from the acquisition reset by 0.694 ns; neither is repaired by this stage. The readout
ports read -4.546 ns in that session, the mixed-corner figure that the earlier trees showed; the
sign-off times them one corner at a time.
