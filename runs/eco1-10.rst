ECO1 10: the window compare rebuilt, repaired on placement parasitics
=====================================================================

Three trials of ``make eco1``, each in a build folder of its own (``ECO1=build/prairie_tbc_eco1_tN``)
on the 1.0 final database of base-8, with the scripts of commit d051d42 and these edits to the patch
and the insertion:

- ``eco/eco1/patch.sv``: the count and the count plus one are compared with the window register
  and with the SPI write data side by side, and the write decode only selects between the results.
  The compare is a tree of greater and equal pairs, and the count plus one equals the window where
  every bit differs from the window exactly where a carry would arrive, so no carry chain is left.
  The snapshot enable ``take`` is a kit ``sg13g2_or2_2`` beside the first buffer of the 1.0 enable
  tree, with nothing else on its net.
- ``eco/eco1/patch_synth.tcl``: ABC maps the patch for delay with a quarter of the period. With the
  1.0 area script, ABC's own estimate of the patch was 3.9 ns; with the new compare, 2.0 ns.
- ``eco/eco1/insert.tcl``: each net pulls a patch cell towards the mean of its other pins, and the
  SPI write data, address and window nets with a quarter of the weight. The new registers and the
  read address copies take the net of their neighbour's reset, scan enable and clock tree that is
  nearest and still under the fanout limit. The resizer then repairs design rules and setup of the
  patch with every 1.0 cell and net held, on placement parasitics.

.. code-block:: text

   t10 insert: accept path -0.165 ns before repair, +0.036 ns after (placement parasitics)
   t10 repair: func_slow before: setup wns -2.568 ns tns -6.04 ns
   t11 insert: repair round 1: setup wns -0.092 ns after legalization
   t11 repair: func_slow before: setup wns -3.261 ns tns -6.48 ns, hold wns 0.270 ns
   t11 final:  func slow: setup wns -1.186 ns tns -2.53 ns, hold wns 0.270 ns

The patch met timing on placement parasitics and missed by 3.3 ns on the routed wires. The routed
patch nets carried 0.32 pF per mm of half perimeter against the 0.22 pF per mm of the estimate, and
the critical ones far more: ``eco1_n214``, two pins 224 um apart, was routed over 884 um, because the
incremental global router's guide went south into the channel below the core and back around the
1.0 wires. Lowering the global routing adjustments in the ECO's own session changed no guide, since
the 1.0 wires use the capacity. The repair therefore moved to global-routing parasitics (run
eco1-11).

The 1.0 fanout misses of eco1-9 are gone at insertion: no driver outside the pad ring has more than
8 loads. The slew miss at the soft reset's decode gate (2.67 ns against 2.507 ns) stayed.
