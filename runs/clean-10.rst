Clean 10: both releases from an empty build folder, with the held-wire routing
=============================================================================

``make signoff`` in a clean clone of commit a1cea18 with an empty build folder, started at 17:43 and
finished at 21:14. It rebuilt release 1.0 to its GDS (done at 19:05), then the release 1.1 ECO with
the routing of commit 998cf61, which holds every 1.0 wire while the changed nets are routed (record
eco1-13), then the sign-off runs, the project's own checks and both sets of hand-off views, as in
clean-9. Trials eco1-14 to eco1-16 ran on the machine beside it, so its times are longer than clean-9's.
``signoff run --release`` then ran on each configuration with its own ``--out`` in the same clone,
both from 21:15 to 21:37:

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL prairie_tbc_eco1-func (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

The release bars allow no open row, so each row that ``make signoff`` held open fails there.

The 1.0 final DEF is the same file as clean-9's and base-8's, and the ECO's final DEF is the same
file as trial eco1-13's (t16), so the method gives the same database from an empty build folder.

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
   eco1_signoff     OPEN  prairie_tbc_eco1-func (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults
   eco1_ir_shift    PASS  ... ir_drop_pct=0.2345 ir_drop_mv=2.814
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_measure     PASS  utilization: 61.6% of the free core, ... insertion 2.979 ns (limit 3.500), skew 0.493 ns (limit 0.700)
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

The ECO's sign-off in ``make signoff`` compared its figures with the row that clean-9 recorded
(record passed, 16 of 16). Its open rows, each in ``signoff/pending``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 60 nets above Metal5: arm on TopMetal2 at 960.000 105.000 um, ...
   OPEN  goals        5 of 6 items passed
         fail nets_rerouted: 841 (at most 234)

=====================================  ===============  ===============
figure                                 clean-9 (1.1)    clean-10 (1.1)
=====================================  ===============  ===============
nets rerouted                          1027             841
cells added, removed, moved            428, 1, 0        429, 1, 0
setup WNS (sign-off, func, slow)       +0.102 ns        +0.0005 ns
hold WNS (sign-off, shift, fast)       +0.050 ns        +0.050 ns
IR drop, acquisition, shift            0.44%, 0.23%     0.44%, 0.23%
coverage, lines and branches           99.01%, 98.24%   99.01%, 98.24%
mutants, all and control               93.3%, 90.0%     93.3%, 90.0%
=====================================  ===============  ===============

Setup is met by 0.5 ps on the 1.0 read multiplexer's path from ``read_address[4]`` into
``rd_data[5]``, which lost 0.101 ns against clean-9 with the held-wire routing; which of its nets
were released and routed again was not traced. The routing row, tried again with signoff 1.6d on both releases, still counts the
ports' own TopMetal2 pins over the bond pads.

After this run, commit 256a547 changed the insertion so that new cells go where the held wires
leave their pins reachable, and the next commit took the change back when trial eco1-15's whole
sign-off failed on a capacitance pin (records eco1-14 to eco1-16). The ECO scripts of the final
commit differ from a1cea18's only in a stop on nets to route that have no guide, which every pass
of this run would have passed (every ``nets to route`` line equals its ``with guides``).
