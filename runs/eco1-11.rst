ECO1 11: repair on global-routing parasitics, and the 1.0 nets shielded by taps
===============================================================================

Trials t12 to t14 of ``make eco1`` in build folders of their own, each on the 1.0 final database of
base-8, ending with the scripts of commit 79cbc98 (t14), on which the release run clean-8 was started:

- The insertion closes its incremental global route first, so that every patch net has a guide, and
  the resizer then repairs design rules and setup of the patch on global-routing parasitics, to the
  1.0 flow's margin of 0.3 ns, outside an incremental session as the 1.0 global-route stage does.
  Cells that it sizes or adds take the nearest free run of fill, inside an incremental session, and
  the round repeats until nothing changes.
- Every tap on a 1.0 net goes through a ``sg13g2_buf_1`` beside the net's driver, the SPI write data
  and address included (84 tap buffers).
- The functional session of the repair at the slow corner puts a ``sg13g2_buf_4`` after each driver
  over its slew limit and after the slowest combinational stage of each failing setup path, and
  sizes the new registers as well as the patch cells.

.. code-block:: text

   t12 insert: accept path -3.249 ns before repair, +0.275 ns after (global-routing parasitics)
   t12 final:  func slow: setup wns -0.137 ns tns -0.27 ns, hold wns 0.270 ns
   t13 insert: repair round 1: setup wns 0.430 ns after legalization
   t13 final:  func slow: setup wns -0.107 ns tns -0.15 ns, hold wns 0.270 ns
   t14 repair: buffer eco1_func_slow_drive_1 after u_core.u_registers.soft_reset$..._nand3b_1_C/Y, edge 2.657 ns
   t14 final:  func slow: setup wns -0.060 ns tns -0.06 ns, hold wns 0.270 ns
               shift fast: hold wns 0.050 ns

The global router's parasitics read the snapshot decision at -3.249 ns before repair, within 0.02 ns
of what the routed wires of t11 gave, so the resizer now sees the detours. The decision met timing
on the routed wires in t12 to t14, and the worst paths left are 1.0 paths beside the patch. The soft
reset's decode gate drove 0.185 pF in 1.0 with an edge of 2.49 ns against the limit of 2.507 ns,
and the ECO's wires beside its net added 0.012 pF of coupling. The same coupling took 0.12 ns from
the read multiplexer path into ``rd_data[10]``, which had 0.015 ns in 1.0. A buffer after each of
the two slowest gates cured both.

A partial sign-off run (``signoff run`` with ``--only equiv,rtl,frozen,slack,electrical,goals`` on a
copy of the configuration that names t14's folder) gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  electrical   19 of 19 items passed, 76 s
   FAIL  slack        38 of 39 items passed, 77 s
         fail setup/func/slow_1p08V_125C: -0.059699 ns (at least 0), u_core.u_moments.auto_take$_DFF_PN0_/Q
              to u_core.u_moments.count[18]$_DFFE_PN0P_/D; 1 of 11274 endpoints miss, by 0.0597 ns in all
   PASS  rtl          7 of 7 items passed, 150 s
   FAIL  goals        2 of 6 items passed, 0 s
         fail nets_rerouted: 969 (at most 234)
   figures: cells_added 427, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 969

The other goal items failed only because a partial run measures none of their figures. The last miss
is the snapshot enable: ``auto_take`` and the new ``sg13g2_or2_2`` ahead of the 1.0 enable tree,
whose buffers (``sg13g2_buf_1`` and ``sg13g2_buf_2`` driving up to 0.25 pF) may not change. The OR
gate costs 0.20 ns over 1.0, where the tree started at the ``snapshot_product`` register itself.

=====================================  ==============  ===========
figure                                 eco1-9          eco1-11 (t14)
=====================================  ==============  ===========
setup WNS, functional, slow (sign-off)  -1.754 ns       -0.060 ns
endpoints missing setup                 12              1
slew pins over, fanout drivers over     not run         0, 0
cells added, moved                      438, 0          427, 0
nets rerouted                           951             969
=====================================  ==============  ===========

Of the 969 nets, 427 are new and about 550 are 1.0 nets whose wires the detailed router moved to fit
the new ones in, 28 of them clock leaves. The goal of 234 rests on trial eco1-2, whose new nets were
left unrouted by the fault found in eco1-5, so its figure of 117 counted none of them. The row stays
in ``signoff/pending``.
