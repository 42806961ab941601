ECO1 15: new cells placed where their pins can be reached
==========================================================

Trial t19 of ``make eco1`` on the base-8 1.0 database, with the insertion of trial eco1-14 and a
different test of a place. The footprint rule of eco1-14 found no clear place within 25 um for 239 of
423 new cells, since a footprint of 2 to 5 um with no Metal2 wire over it is rare in the core, while
the violations of its first pass were on the new cells' pins.

Change
------

``wire_sites.py`` now gives each range a level. A Metal1 shape or a Via1 landing, which carries a
Metal1 pad, takes the whole place. A Metal2 shape or a Via2 landing takes only the pins under it. A
place is clear when no Metal1 range of another net meets the cell and every signal pin's Metal1
x range holds a stretch of at least 0.2 um between other nets' Metal2 ranges. A clear place counts
as 60 um nearer. The cell's own nets do not count, since they are routed again anyway.

.. code-block:: text

   wire shapes: 593405, row ranges: 532905
   new cells with a pin or place taken by other nets' wires: 19 of 423
   repair round 1: setup wns 0.430 ns after legalization

Results
-------

.. code-block:: text

   pass 1: nets to route 554, violations after 8 iterations 305
   pass 2: nets to route 658, violations 39
   pass 3: nets to route 680, violations 17
   pass 4: nets to route 687, violations 3
   pass 5: nets to route 690, violations 0 after 64 iterations; antenna 2, then 0 after one round
   eco stage: nets to route 4

   PASS  frozen       6 of 6 items passed, 72 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail nets_rerouted: 690 (at most 234)

As in eco1-14, the sign-off ran ``--only frozen,goals`` on a copy of the configuration, and timing is
the final stage's one-corner reports.

=====================================  ===============  ===============  ===============
figure                                 eco1-13 (t16)    eco1-14 (t17)    eco1-15 (t19)
=====================================  ===============  ===============  ===============
new cells without a clear place        (no rule)        239 of 423       19 of 423
violations after the first pass        1055             809              305
held nets released                     298              226              136
nets rerouted                          841              771              690
cells added, removed, moved            429, 1, 0        428, 1, 0        435, 1, 0
setup WNS, func, slow (final stage)    +0.001 ns        +0.085 ns        +0.100 ns
hold WNS, shift, fast (final stage)    +0.050 ns        +0.050 ns        +0.050 ns
capacitance misses (sign-off, slow)    0                -                1
=====================================  ===============  ===============  ===============

Sign-off
--------

A whole sign-off run on a copy of the configuration that names t19's folder (``build/signoff/t19-full``,
``-j 6``, 18 minutes), after the GDS stage:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst eco1_tap69/X 304.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst eco1_tap69/X 304.8 fF (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 690 (at most 234)
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 28 passed; failed: routing, electrical, goals

Setup was +0.100 ns and hold +0.050 ns in the sign-off too. The tap buffer ``eco1_tap69`` stands
beside its 1.0 driver in both trials, but the patch cells that it feeds moved to places clear of the
held wires, and its net's routed length went from 772 um in eco1-13 to 1,325 um. The insertion's
repair saw it under the limit on global-routing parasitics, and the repair on the extracted wires
sizes drivers only for slew. The placement rule was therefore not kept: the commit after 256a547
took the insertion back to that of commit a1cea18, whose run clean-10 passes every check but the
routing row and the goal. Trial t22 gave the insertion's design-rule repair a capacitance margin of
20%, but the repair left ``eco1_tap69`` a ``sg13g2_buf_1`` on global-routing parasitics, so the
trial was stopped in its route stage. Trial t23 used ``sg13g2_buf_2`` for every tap buffer (input
2.45 fF against 2.12 fF, limit 600 fF against 300 fF). Its route stage ended with no violation after
five passes (550 to 671 nets), but its eco stage released three held nets, which got no guide, and
the new stop on unguided nets ended the stage (``3 nets to route have no guide, for example
eco1_n413``). Its figures were not measured.

The first pass still left 305 violations, 245 of them Metal2 shorts and spacing misses inside a new
cell's footprint. A Via1 landing needs its Metal2 pad and the Metal2 spacing on each side, about
0.6 um between wire edges, where the rule asked for 0.2 um between ranges that already carry 0.1 um
of room on each side. Trial eco1-16 asked for 0.5 um centred on the pin. The route stage took 66
minutes, with two other trials and a clean run on the machine.
