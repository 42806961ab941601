Filler 1: Metal5 fill squares over each other, and the kit's extra rules in sign-off
===================================================================================

Both GDS files of commit 00ef008 broke two of the kit's Metal5 filler rules, M5Fil.a1 (width of at
least 1.00 um) and M5Fil.b (space of at least 0.42 um), at places such as (338.5, 404.5) um. Both
rules belong to the kit's extra rules, which the sign-off configurations had left out on a die of
this size, so no run had shown them.

Cause
-----

The gds stage's ``flow/fill.py`` draws Metal5 squares inside the pad ring in two passes, 2 um squares
on a 3 um pitch and then 1 um squares on a 2 um pitch where no larger one fits. Between the passes
the squares just drawn were to be taken out of the region to fill, 0.1 um larger, so that the second
pass keeps 0.6 um from them. The script took the shapes of the tile cell itself, which is one square
at the tile's origin, and not the instances placed in the top cell. The 1 um pass therefore filled
the whole region again, over and against the 2 um squares. Where a 1 um square overlaps a 2 um one
their union has notches, and where the two only meet at a corner (a 2 um square's upper right corner
at 3k + 2.5 um on the 1 um grid's 2j + 0.5 um) the deck reports both a width and a space marker, as
at (338.5, 404.5) um.

The fill log of the 1.0 GDS, before and after the fix (the same ``metal_filled.gds`` as input):

.. code-block:: text

   before  67/22: 70523 squares of 2.0 um, 4.51% of the die
           67/22: 221876 squares of 1.0 um, 3.55% of the die
   after   67/22: 70523 squares of 2.0 um, 4.51% of the die
           67/22: 49239 squares of 1.0 um, 0.79% of the die

The second pass now takes the squares of its first pass from the top cell, through a shape iterator
that selects the tile cell alone.

Checks
------

Five windows of 60 x 60 um were cut from both 1.0 GDS files around the places named above and two
more, and the kit's ``run_drc.py`` ran on each cut with its main and extra rules. Cutting leaves
slivers at the window edges, so only markers at least 3 um inside a window are counted:

=================  ==============  ==============
rule               fill before     fill after
=================  ==============  ==============
M5Fil.a1           541             0
M5Fil.b            582             0
any other rule     0               0
=================  ==============  ==============

The kit's density rules (``run_drc.py --density_only``) passed on the whole 1.0 GDS with the new
fill, with Metal5 at 48.84% of the die against 35% to 60%, and its report held no marker, so no
800 um window is below the 25% of M5Fil.h.

The sign-off configurations of both releases now set ``extra_rules = true``, so the whole-chip DRC
runs the kit's extra rules, the filler rules of every metal among them. A release run leaves them out
above 10,000 cells whatever the configuration says.

The run
-------

``make gds`` of commit 00ef008 with the new ``flow/fill.py`` on an empty build folder (the machine
had been replaced), then ``make eco1``, then the steps of ``make signoff`` at commit 51b98ad: the 1.0
sign-off beside the ECO build, then the 1.1 sign-off beside the 1.0 own checks, then the 1.1 own
checks and shift IR case, then both sets of hand-off views.

Release 1.0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2624 s
           note: not counted: 844 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF OPEN prairie_tbc-func (not signed off): 27 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults

with setup +0.01493 ns, hold +0.050441 ns and 72.947 mW, the figures of run scan-enable-2, and its
record compared and passed. The open rows are those that ``signoff/pending`` lists for the frozen
release.

Release 1.1:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3210 s
   PASS  frozen       6 of 6 items passed
   OPEN  goals        5 of 6 items passed
         fail nets_rerouted: 858 (at most 234)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN prairie_tbc_eco1-func (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults

with setup +0.035546 ns, hold +0.050099 ns and 73.101 mW, the figures of scan-enable-2, which its
record check compared. The 1.1 final database has the same setup and hold in the final stage's
reports (+0.036 ns functional at the slow corner, +0.050 ns shift at the fast corner) and a design
area of 2,014,284 um2. The 1.0 final DEF has the hash that runs clean-11 and scan-enable-1 gave, and
the layout pictures that both gds stages wrote equal the committed ones.

.. code-block:: text

   b925f2438142295d3bc03331919e970cdd9eaa8191c134a355ba48d0da6c9229  build/prairie_tbc/final/final.def
   c386cbc1ba6e4e0324f35c09f91975e90b1ebad97d94a0487ab7a78d273f3722  build/prairie_tbc_eco1/final/final.def

The DRC check with the extra rules was also run alone (``--only drc``) on the 1.0 GDS with the earlier
fill, through a copy of the configuration outside the project that names that file. It failed as
the kit's deck did on the windows:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2415 s
         fail rule/M5Fil.a1: 91366 of 'Min. Metal5:filler width = 1.00' at (339.50, 1082.50) in prairie_tbc, ...
         fail rule/M5Fil.b: 91366 of 'Min. Metal5:filler space = 0.42' at (1358.50, 1082.50) in prairie_tbc, ...

With the extra rules the 1.0 sign-off run took 49 minutes (beside the ECO build) and the 1.1 run 56
minutes (beside the 1.0 own checks), both at ``-j 4``.

The project's own checks and both sets of hand-off views, from ``build/signoff_summary.txt``:

.. code-block:: text

   ir_shift         PASS  ... ir_drop_pct=0.21192 ir_drop_mv=2.543
   shift_sim        PASS  shift simulation: passed
   scan_enable_sim  OPEN  exit 2: gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: rd_clk did not toggle ...)
   reset_sim        PASS  reset simulation: passed, every control output known through 400 cycles
   measure          PASS  utilization: 61.2% of the free core, ... insertion 2.968 ns (limit 3.500), skew 0.489 ns
   floorplan_check  PASS  chains: 615 to 636 flops, 3.3% apart, floorplan check: passed
   clock_check      PASS  insertion 2.970 ns (limit 3.500), skew 0.656 ns (limit 0.700)
   handoff          PASS  handoff checks: passed
   eco1_ir_shift    PASS  ... ir_drop_pct=0.23383 ir_drop_mv=2.806
   eco1_shift_sim   PASS  shift simulation: passed
   eco1_reset_sim   PASS  reset simulation: passed, every control output known through 400 cycles
   eco1_bist_sim    PASS  memory BIST: passed, 8 banks
   eco1_scan_enable_sim PASS  gate-level run scan_enable: passed
   eco1_measure     PASS  utilization: 61.6% of the free core, ... insertion 2.978 ns (limit 3.500), skew 0.493 ns
   eco1_floorplan_check PASS  chains: 615 to 637 flops, 3.5% apart, floorplan check: passed
   eco1_handoff     PASS  handoff checks: passed

``scan_enable_sim`` fails on the frozen 1.0 netlist, as ``signoff/pending`` lists. The hand-off views
of both releases carry the GDS with the present fill.

Not run
-------

The release runs (``signoff run --release``) were not repeated on these GDS files, and above 10,000
cells they leave out the extra rules in any case. The kit's deck was run directly only on the five
windows; the whole chip was checked by the sign-off's DRC.

CI (``.ci/run`` with HOME an empty folder and only PATH and PDK_ROOT set) passed on a clean clone of
commit 94292bb in 1083 s, alone on the machine after this run.
