ECO1 14: new cells kept off the 1.0 wires, by footprint
=======================================================

Trial t17 of ``make eco1`` on the base-8 1.0 database, with the held-wire routing of commit 998cf61
and a placement change in the insertion: the second of the well-founded attempts on the rerouted-net
goal.

Cause
-----

In trial eco1-13 the route stage released 298 held nets. The 1.0 DEF of base-8 was read against the
new cells of that trial: 249 of the 298 released nets had a Metal1 or Metal2 wire, or a Via1 or Via2
landing, over the footprint of a new cell, against 283 of the other 49,521 nets. The new cells had
been placed in the nearest run of fill wide enough for them, whatever ran above it, so their pin
access met the held wires.

Change
------

The insertion writes the 1.0 database as DEF and ``eco/eco1/wire_sites.py`` lists, for each row, the
x ranges that each net's Metal1 and Metal2 shapes and Via1 and Via2 landings cover. In this trial the
legalizer counted a place with no wire of another net over the footprint as 25 um nearer than one
with such a wire.

.. code-block:: text

   wire shapes: 593405, row ranges: 372916
   fill cells taken out: 697
   new cells over wires of other nets: 239 of 423

Results
-------

.. code-block:: text

   pass 1: nets to route 546, violations after 8 iterations 809, held nets in them 201
   pass 2: nets to route 747, violations 35
   pass 3: nets to route 768, violations 12
   pass 4: nets to route 772, violations 0 after 64 iterations; antenna 4, then 0 after one round
   eco stage: nets to route 6, violations 0

   PASS  frozen       6 of 6 items passed, 67 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail nets_rerouted: 771 (at most 234)

The sign-off was run with ``--only frozen,goals`` on a copy of the configuration that names t17's
folder, so the three goals whose figures come from other checks (bench cycles, macro area, die area)
had no figure and show as errors there. Timing is the final stage's one-corner reports, not the
sign-off's.

=====================================  ===============  ===============
figure                                 eco1-13 (t16)    eco1-14 (t17)
=====================================  ===============  ===============
violations after the first pass        1055             809
held nets released                     298              226
nets rerouted                          841              771
cells added, removed, moved            429, 1, 0        428, 1, 0
setup WNS, func, slow (final stage)    +0.001 ns        +0.085 ns
hold WNS, shift, fast (final stage)    +0.050 ns        +0.050 ns
=====================================  ===============  ===============

Of the 809 violations after the first pass, 735 were Metal2 shorts and spacing misses inside the
footprint of a new cell. With the footprint rule, 239 of the 423 new cells found no clear place
within 25 um, because a footprint of 2 to 5 um under no Metal2 wire at all is rare in the core.
Trial t18, with 60 um in place of 25 um, still left 195 of 423 cells under wires and was stopped in
its second routing pass. The rule that followed looks at the pins instead (record eco1-15).
