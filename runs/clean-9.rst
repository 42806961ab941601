Clean 9: both releases from an empty build folder, with the take gate in place of the tree's first buffer
=========================================================================================================

``make signoff`` in a clean clone of commit 5603e2f with an empty build folder, started at 06:32 and
finished at 08:56. It rebuilt release 1.0 to its GDS (done at 07:38), then the release 1.1 ECO beside
the 1.0 sign-off run, then the ECO's sign-off run beside 1.0's own checks, the ECO's shift IR case and
own checks, and both sets of hand-off views. Then ``signoff run --release`` was run on each
configuration with its own ``--out`` in the same clone: 1.0's from 08:00, beside the ECO's build,
and 1.1's from 08:56, once ``make signoff`` had ended and the ECO's sign-off run had written its
record.

The 1.0 final DEF is the same file as clean-8's, and its sign-off gave clean-7's figures (setup
+0.015 ns, hold +0.050 ns, record check passed). The ECO's final DEF is the same file as trial
eco1-12's.

.. code-block:: text

   build            PASS  exit 0
   signoff          OPEN  prairie_tbc-func (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   ir_shift         PASS  ... ir_drop_pct=0.21192 ir_drop_mv=2.543
   shift_sim        PASS  shift simulation: passed
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, ... insertion 2.968 ns (limit 3.500), skew 0.489 ns (limit 0.700)
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed
   eco1_build       PASS  exit 0
   eco1_signoff     OPEN  prairie_tbc_eco1-func (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record
   eco1_ir_shift    PASS  ... ir_drop_pct=0.23358 ir_drop_mv=2.803
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_measure     PASS  utilization: 61.6% of the free core, ... insertion 2.976 ns (limit 3.500), skew 0.493 ns (limit 0.700)
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

The commit had dropped the ECO configuration's row from ``runs/signoff.csv``, since the change
moved its setup slack from −0.060 ns to +0.102 ns, so its sign-off run in ``make signoff`` recorded
the figures again (``--record``, which leaves the record check not applicable in that run), and the
clone's ``runs/signoff.csv`` was committed. The 1.1 release run then compared them.

The ECO's slack row passed, with the read multiplexer's 1.0 path into ``rd_data[5]`` the worst, and
its open rows, each in ``signoff/pending``, are:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 1 changes
   OPEN  goals        5 of 6 items passed
         fail nets_rerouted: 1027 (at most 234)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 60 nets above Metal5: arm on TopMetal2 at 960.000 105.000 um, ...

The routing row, tried again on both releases with signoff 1.6d, still counts the ports' own
TopMetal2 pins over the bond pads and stays with its ``tool:`` reason. The rerouted-net goal rests
on trial eco1-2, whose 241 new nets were unrouted and not counted, and the new nets of that trial's
own patch already exceed it. A count of the frozen check's start and final DEFs finds 601
changed 1.0 nets (the sign-off counts 600), 129 with changed pins and 472 with only moved wires, so
the goal stays out of reach even if every other 1.0 wire were held during the ECO's routing
(556 nets).

Release runs
------------

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

The release bars allow no open row, so each row that ``make signoff`` held open fails there. The
record check of 1.1 passed on the figures that the same clone had recorded.

================================================  ===================  =====================
figure                                            1.0 (clean-9)        1.1 (clean-9)
================================================  ===================  =====================
setup WNS, functional, slow (sign-off)            +0.015 ns            +0.102 ns
hold WNS, shift and functional, fast              +0.050, +0.066 ns    +0.050, +0.066 ns
cells added, removed, moved                       -                    428, 1, 0
nets rerouted                                     -                    1027
power, acquisition workload                       67.6 mW              67.8 mW
IR drop, acquisition and shift                    0.44%, 0.21%         0.44%, 0.23%
clock insertion, skew (extracted)                 2.968, 0.489 ns      2.976, 0.493 ns
scan chains                                       615 to 636 flops     615 to 637 flops
coverage lines, branches                          98.997%, 98.20%      99.01%, 98.24%
mutants, all and control                          93.3%, 90.0%         93.3%, 90.0%
================================================  ===================  =====================
