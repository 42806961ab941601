Clean 8: both releases from an empty build folder
=================================================

``make signoff`` in a clean clone of commit 79cbc98 with an empty build folder, started at 03:02 and
finished at 05:28. It rebuilt release 1.0 to its GDS (done at 04:08), then the release 1.1 ECO beside
the 1.0 sign-off run, then the ECO's sign-off run beside 1.0's own checks, the ECO's shift IR case and
own checks, and both sets of hand-off views. Then ``signoff run --release`` was run on each
configuration with its own ``--out`` in the same clone: 1.0's from 04:08, once its database and GDS
were built, beside the later steps of ``make signoff``, and 1.1's from 05:15, once the ECO's sign-off
run had written its record.

The 1.0 sign-off gave clean-7's figures (setup +0.015 ns, hold +0.050 ns, record check passed), and
the ECO gave those of trial eco1-11 (its final DEF is the same file).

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
   eco1_signoff     OPEN  prairie_tbc_eco1-func (not signed off): 27 passed; open: routing, slack, goals; not applicable: rebuilt, levels, faults, record
   eco1_ir_shift    PASS  ... ir_drop_pct=0.23358 ir_drop_mv=2.803
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_measure     PASS  utilization: 61.6% of the free core, ... insertion 2.981 ns (limit 3.500), skew 0.493 ns (limit 0.700)
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

The ECO configuration had no row in ``runs/signoff.csv``, so its sign-off run in ``make signoff``
recorded its figures (``--record``, which leaves the record check not applicable in that run), and
the clone's ``runs/signoff.csv`` was committed. The 1.1 release run then compared them.

Open rows of the ECO's sign-off, each in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.059699 ns (at least 0), u_core.u_moments.auto_take$_DFF_PN0_/Q
              to u_core.u_moments.count[18]$_DFFE_PN0P_/D; 1 of 11274 endpoints miss, by 0.0597 ns in all
   OPEN  goals        5 of 6 items passed
         fail nets_rerouted: 969 (at most 234)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 60 nets above Metal5: arm on TopMetal2 at 960.000 105.000 um, ...

The routing row, tried again on both releases with signoff 1.6d, still counts the ports' own
TopMetal2 pins over the bond pads and stays with its ``tool:`` reason.

Release runs
------------

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 28 passed; failed: routing, slack, goals; not applicable: rebuilt, levels, faults

The release bars allow no open row, so each row that ``make signoff`` held open fails there. The
record check of 1.1 passed on the figures that the same clone had recorded.

================================================  ===================  =====================
figure                                            1.0 (clean-8)        1.1 (clean-8)
================================================  ===================  =====================
setup WNS, functional, slow (sign-off)            +0.015 ns            −0.060 ns
hold WNS, shift and functional, fast              +0.050, +0.066 ns    +0.050, +0.066 ns
cells added, moved, removed                       -                    427, 0, 0
nets rerouted                                     -                    969
power, acquisition workload                       67.6 mW              67.8 mW
IR drop, acquisition and shift                    0.44%, 0.21%         0.44%, 0.23%
clock insertion, skew (extracted)                 2.968, 0.489 ns      2.981, 0.493 ns
scan chains                                       615 to 636 flops     615 to 637 flops
coverage lines, branches                          98.997%, 98.20%      99.01%, 98.24%
mutants, all and control                          93.3%, 90.0%         93.3%, 90.0%
================================================  ===================  =====================
