ECO1 13: the 1.0 wires held while the changed nets are routed
==============================================================

Trial t16 of ``make eco1`` on the 1.0 final database of base-8, with the insertion and repair of
commit 5603e2f and a new routing method in the route and eco stages. In run clean-9 the ECO rerouted
1,027 nets against the goal of 234: 427 new nets, 129 1.0 nets whose pins changed, and 472 1.0 nets
that the detailed router moved to make room, since it rips up every net in a window that it repairs.

Method
------

The changed nets lose their wires in a session read from the database, and an incremental global
route gives them guides that count the 1.0 routes. A second session, read from DEF, turns every other
net into a special net whose shapes are the net's own segments, vias and patches, so that the
detailed router takes them as fixed. After eight iterations the held nets that the remaining
violations name are released, and the pass is repeated with them among the changed nets, the fifth
pass with the full 64 iterations. The held nets then take back the statements that the DEF before
routing gave them, and the database is read from the result.

Two first attempts failed and shaped the method. With a global route in the DEF session, which does
not count special wires of signal nets as used, the guides ran through full gcells, and the detailed
router still had 1,624 violations after five iterations (Metal2 shorts between changed and held nets).
With the guides of the incremental global route, holding every 1.0 net left 1,110 violations after
seven iterations, 918 of them between a changed net and a held one, naming 262 held nets.

.. code-block:: text

   pass 1: nets to route 545, violations after 8 iterations 1055, held nets in them 257
   pass 2: nets to route 802, violations after 8 iterations 64, held nets in them 38
   pass 3: nets to route 840, violations after 8 iterations 2, held nets in them 2
   pass 4: nets to route 842, violations after 8 iterations 1, held nets in them 1
   pass 5: nets to route 843, violations 0 after 64 iterations; antenna 4, then 0 after one round
   eco stage: nets to route 10, violations 0

The route stage took 44 minutes with twelve threads, against 14 minutes for the single pass of
clean-9.

Two faults of the first complete trial were fixed before the second. The placement check in the
DEF session took every cell under a held Metal1 shape for a blocked cell (DPL-0010 on 50,460 cells),
so it now runs after the held nets are nets again. The supply rules of the floorplan are kept in
the database and not in DEF, so the fill of the routing session was left without supply
connections (101,960 special-net connections against 221,848 before routing), and the load step now
sets the same rules again and connects them.

Sign-off
--------

A whole sign-off run on a copy of the configuration that names t16's folder
(``build/signoff/t16-full``, ``-j 8``, 21 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 841 (at most 234)
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals

The routing row failed on its ``top_layer`` item (the 60 port pins on TopMetal2), as in every run. The
copy has a name of its own, so ``signoff/pending`` does not apply to it and both rows show as failed.

=====================================  ===============  ===============
figure                                 clean-9          eco1-13 (t16)
=====================================  ===============  ===============
nets rerouted                          1027             841
cells added, removed, moved            428, 1, 0        429, 1, 0
setup WNS (sign-off, func, slow)       +0.102 ns        +0.0005 ns
hold WNS (sign-off, shift, fast)       +0.050 ns        +0.050 ns
IR drop, acquisition workload          0.44%            0.44%
power, acquisition workload            67.8 mW          67.8 mW
=====================================  ===============  ===============

The route stage routed 843 nets and the eco stage ten, and the sign-off counts 841; how the two
counts overlap was not measured. In the diagnostic run that held every 1.0 net, 1,090 of the 1,110
violations were on Metal2. Setup lost 0.101 ns on the 1.0 read multiplexer's path from
``read_address[4]`` into ``rd_data[5]``, which is still met; which of its nets were released and
rerouted was not traced.

The goal of 234 stays out of reach, since the 427 new nets alone exceed it. The shift IR case, the
project's own checks and the hand-off views were not run on t16, and no clean run has been made with
this method yet.

Own checks
----------

The project's own checks on t16 (``make eco1-own-checks`` with t16's folder) first passed the shift
simulation through all eight chains, the reset simulation, memory BIST on all eight banks, the
measurements (chains 615 to 637 flops, 3.6%) and the clock check (insertion 2.979 ns, skew
0.493 ns), and failed in the floorplan check, which stopped on the database's routing layers. A
database read from DEF loses them, so the load step now sets them again. After the route and later
stages were run once more with that fix, every own check passed, the floorplan check's line being
``signal routing: Metal2 to Metal5``, and the final functional setup at the slow corner read
+0.001 ns. The shift workload's IR case on t16 gave 0.234% at 55.8 mW. The whole sign-off run
above was made before this fix, which changes only the database's routing-layer setting, and
was not run again.
