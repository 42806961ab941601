Clean 11: both releases from an empty build folder on the final ECO scripts
===========================================================================

``make signoff`` in a clean clone of commit e3ed841 with an empty build folder, started at 02:41 and
finished at 05:57. Commit e3ed841 carries the ECO scripts of a1cea18 (run clean-10) with the stop on
nets to route that have no guide. The run rebuilt release 1.0 to its GDS, then the release 1.1 ECO,
then ran both sign-offs, the project's own checks and both sets of hand-off views. No trial ran
beside it, only the CI run on another clone of the same commit. ``signoff run --release`` then ran
on each configuration with its own ``--out`` in the same clone, both from 05:57 to 06:26:

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

The release bars allow no open row, so each row that ``make signoff`` held open fails there.

.. code-block:: text

   build            PASS  exit 0
   signoff          OPEN  prairie_tbc-func (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   ir_shift         PASS  ... ir_drop_pct=0.21192 ir_drop_mv=2.543
   shift_sim        PASS  shift simulation: passed
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, ... insertion 2.968 ns (limit 3.500), skew 0.489 ns
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed
   eco1_build       PASS  exit 0
   eco1_signoff     OPEN  prairie_tbc_eco1-func (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults
   eco1_ir_shift    PASS  ... ir_drop_pct=0.2345 ir_drop_mv=2.814
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_measure     PASS  utilization: 61.6% of the free core, ... insertion 2.979 ns (limit 3.500), skew 0.493 ns
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

Every routing pass of the ECO found a guide for each net to route, so the new stop did not fire. The
figures of both releases equal clean-10's, and the ECO's GDS stage wrote a layout picture equal to
the committed one. The final DEF files were hashed this time, for later runs to compare with:

.. code-block:: text

   b925f2438142295d3bc03331919e970cdd9eaa8191c134a355ba48d0da6c9229  build/prairie_tbc/final/final.def
   4f115f58aa939b26055d30afa38b5a57812bcb5f55201a0f9d2d05509bff84df  build/prairie_tbc_eco1/final/final.def

The ECO's open rows, each in ``signoff/pending``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 60 nets above Metal5: arm on TopMetal2 at 960.000 105.000 um, ...
   OPEN  goals        5 of 6 items passed
         fail nets_rerouted: 841 (at most 234)

=====================================  ===============  ===============
figure                                 clean-10 (1.1)   clean-11 (1.1)
=====================================  ===============  ===============
nets rerouted                          841              841
cells added, removed, moved            429, 1, 0        429, 1, 0
setup WNS (sign-off, func, slow)       +0.0005 ns       +0.0005 ns
hold WNS (sign-off, shift, fast)       +0.050 ns        +0.050 ns
IR drop, acquisition, shift            0.44%, 0.23%     0.44%, 0.23%
coverage, lines and branches           99.01%, 98.24%   99.01%, 98.24%
mutants, all and control               93.3%, 90.0%     93.3%, 90.0%
design area (final report)             2,014,099 um2    2,014,099 um2
=====================================  ===============  ===============

1.0 gave clean-7's sign-off figures again: setup +0.015 ns, hold +0.050 ns, IR drop 0.44% at
67.6 mW, record check passed.

Both RTL match checks passed with a note that the records before this one left out: 92 of 17,520
compare points in 1.0 and 92 of 17,553 in 1.1 (``u_core.u_iq_correct.product_a[10]`` and on) rest
on 20,000 random cycles, not on proof. The equivalence checks compare with ``scan_en`` and
``test_mode`` at 0 only.

Setup margin of 1.1
-------------------

The worst functional setup path of 1.1 runs from ``read_address[4]`` through the 1.0 read
multiplexer into ``rd_data[5]``. The same path, timed by a script that loads the sign-off's slow
corner database, parasitics and constraints, has +0.342 ns in 1.0 and +0.0005 ns in 1.1, equal to
the sign-off's own figure. Its cells and their loads are the same in both. Four of its nets were held
1.0 wires that the route stage released, because violations beside the new read-back cells of
``rd_data[0]``, ``rd_data[1]`` and ``rd_data[8]`` named them, and the router laid them again longer:

=====================================================  ==========  ==========  ===============
net (driver)                                           1.0 (fF)    1.1 (fF)    driver delay
=====================================================  ==========  ==========  ===============
``net2914`` (``fanout2915``, sg13g2_buf_1)             95.8        112.0       +0.070 ns
``rd_data[0]`` cone, sg13g2_buf_4 output               239.8       254.5       +0.017 ns
``net1987`` (``fanout1988``, sg13g2_buf_1)             105.2       119.0       +0.064 ns
``rd_data[5]`` cone, first sg13g2_nand3_1 output       35.5        40.6        +0.095 ns
=====================================================  ==========  ==========  ===============

The slower edges from the two sg13g2_buf_1 fanout buffers carry on through the ``rd_data[5]`` cone,
whose three hold delay cells are 1.0's, and the arrival grows by 0.343 ns in all.

The ECO's repair stage saw the same multiplexer short. Its functional session at the slow corner,
on the parasitics of the first ECO route, read -0.146 ns into ``rd_data[10]`` from
``read_address[6]``, sized no ECO cell, buffered two slow drivers (one in the ``rd_data[8]`` cone,
one at the soft reset's decode) and read -0.236 ns after them. After the last routing passes the
final stage reads +0.001 ns into ``rd_data[5]``. The ``rd_data[8]`` buffer
(``eco1_func_slow_drive_01``, sg13g2_buf_4) lies on the failing path itself: it adds 0.250 ns, the
faster edges after it give back 0.160 ns, and the arrival at ``rd_data[10]`` grows from 11.234 ns to
11.324 ns. The rule that buffers the slowest stage of a failing path does not check the path's slack
afterwards, so it can keep a buffer that makes the path slower. The rerouted-net goal and this
margin pull the same way: the fewer held nets the route stage releases, the less both lose.
