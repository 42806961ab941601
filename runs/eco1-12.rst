ECO1 12: the take gate in place of the enable tree's first buffer
=================================================================

Trial t15 of ``make eco1`` on the 1.0 final database of base-8, with the scripts of commit 5603e2f.
In run clean-8 the one setup miss of release 1.1 ran from ``auto_take`` through the new
``sg13g2_or2_2`` (``eco1_u_take``) into the first buffer of the 1.0 enable tree of the accumulators and
snapshot registers:

.. code-block:: text

   3.6969 ^ u_core.u_moments.auto_take$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   3.8993 ^ eco1_u_take/X (sg13g2_or2_2)                                 3.61 fF
   4.2879 ^ u_core.u_moments.snapshot_product_sg13g2_buf_1_A/X (sg13g2_buf_1)   66.48 fF
   ...
  11.1576 ^ u_core.u_moments.count[18]$_DFFE_PN0P_/D                   slack -0.0597 ns

In 1.0 the ``snapshot_product`` register drove that buffer alone, apart from its scan path, so once
the register's loads move to the take gate, the buffer only repeats the gate. The insertion now
connects the gate's output to the buffer's net and places the gate in the buffer's sites. The
buffer is left without a load and the dead-gate sweep removes it, which the frozen table lists as
its one exception with that reason. The insertion script stops if the snapshot register drives
anything but one buffer there.

.. code-block:: text

   enable tree net u_core.u_moments.snapshot_product_sg13g2_buf_1_A_X moved from
     u_core.u_moments.snapshot_product_sg13g2_buf_1_A to the take gate
   1.0 gates removed as dead: 1
   func slow: setup wns 0.102 ns tns 0.00 ns, hold wns 0.270 ns tns 0.00 ns
   func fast: setup wns 1.112 ns tns 0.00 ns, hold wns 0.066 ns tns 0.00 ns
   shift fast: setup wns 17.669 ns tns 0.00 ns, hold wns 0.050 ns tns 0.00 ns

The gate now drives 63 fF in 0.371 ns, and the path from ``auto_take`` ends with +0.224 ns in the
final stage's functional session at the slow corner. The worst setup path is the 1.0 read
multiplexer from ``read_address[4]`` into ``rd_data[5]``.

A partial sign-off run (``signoff run`` with ``--only timing,logic,goals`` on a copy of the
configuration that names t15's folder, ``build/signoff/t15``) gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 59 s
   PASS  slack        39 of 39 items passed, 60 s
   PASS  frozen       6 of 6 items passed, 75 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  clocks       25 of 25 items passed, 121 s
   PASS  rtl          7 of 7 items passed, 171 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail nets_rerouted: 1027 (at most 234)
   figures: setup_slack_ns=0.10246 hold_slack_ns=0.050072

The other goal items failed only because a partial run measures none of their figures. A whole
run on the same copy (``build/signoff/t15-full``, 24 minutes at ``-j 4``) passed 28 checks, DRC,
LVS 24 of 24, IR, gate simulation 24 of 24 and mutants among them. It failed the routing row's
``top_layer`` item (the 60 port pins on TopMetal2), the rerouted-net goal, and the record check,
because ``runs/signoff.csv`` no longer has the ECO configuration's row. The copy has a name of its
own, so ``signoff/pending`` does not apply to it and both rows show as failed, not open.

=====================================  ===============  ===============
figure                                 eco1-11 (t14)    eco1-12 (t15)
=====================================  ===============  ===============
setup WNS, functional, slow (sign-off)  -0.060 ns        +0.102 ns
path from ``auto_take``                 -0.060 ns        +0.224 ns (flow)
hold WNS (sign-off, shift, fast)        +0.050 ns        +0.050 ns
cells added, removed, moved             427, 0, 0        428, 1, 0
nets rerouted                           969              1027
=====================================  ===============  ===============

Of the 1,027 nets, 427 are new and 600 are 1.0 nets whose pins changed or whose wires the detailed
router moved, 50 of them clock nets (28 in t14). The rerouted-net goal of 234 stays in
``signoff/pending``: the 241 new nets of the patch of trial eco1-2, on which it rests, already
exceed it.
