Global route 3: repair on routed wires, tree 11, readout hold in one corner
===========================================================================

Placement 9, tree 11 and this global route are the flow of commit 7ce674a, with the fitted wire
parasitics of run cts-10 in every stage. Placement 9 gave the same core clock slack as placement 8
(-0.383 ns at ``u_mbist.compare3_mismatch``, a path of short wires). Tree 11 held the reset trunks
during hold repair and left the divided readout clocks out of it:

.. code-block:: text

   clock nets split for fanout: 37
   readout reset branch: 9 port registers from u_core.core_rst_n
   reset trunk nets held during hold repair: 39
   cts: ... clk_core -0.650 ns  u_core.u_moments.product_iq_low[13]$_DFF_PN0_/D
   insertion 3.066 ns (limit 3.500), skew 0.394 ns (limit 0.700)
   mean register arrival 2.888 ns, mean bank pin arrival 2.675 ns

The hold figure of that session (-2.920 ns) is the readout port registers' removal with the mixed
latency described in cts-10, and no longer drives any repair. Shift-mode hold after the tree is
+0.052 ns.

The global route stage now repairs on the routed wires. Its first attempt wrapped the repairs in
``global_route -start_incremental`` and stopped in setup repair:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (336, 108) usage=65535 limit=2800

The resizer routes the nets that it changes by itself when the parasitics come from global
routing, so the repairs now run outside the incremental mode, which only follows legalization.

==============================  ===============  ======================================
step                            core clock WNS   worst endpoint
==============================  ===============  ======================================
after global routing            -2.502 ns        ``u_store.rec_data[56]``
after design-rule repair        -2.995 ns        ``u_unwrap.scaled_time[51]``
after setup and hold repair     -1.487 ns        ``u_unwrap.scaled_time[51]``
==============================  ===============  ======================================

Design-rule repair found 45 slew, 1 fanout and 47 capacitance violations on the routed wires. The
remaining worst path ends in an ``sg13g2_xor2_1`` that drives 0.356 pF to a repair buffer
(``wire6692``); the next one is the pair multiplexer's ``sg13g2_nand2_2`` in channel 0 driving
0.406 pF to the spine. Both are left to the repair on extracted wires after detailed routing.

The readout port registers' hold, set with the fast corner alone:

.. code-block:: text

   18 port register pins, worst hold -0.341 ns
   delay cells added: 18, worst hold 0.134 ns

The shift-mode session routed again, repaired hold (95 endpoints, -0.105 to -0.026 ns after the
antenna diodes) and the antennas (268, 145, 15, 7, 1 and 1 violations over the rounds). Overflow
is zero on every layer; cell area is 2,013,926 um2 (71% of the core rows with the banks counted as
used).
