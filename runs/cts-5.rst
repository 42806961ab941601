Clock tree 5: scan enable tree and a second setup repair
========================================================

This run lifted the case analysis of scan_en and test_mode while repair_design ran. It then
legalized, repaired setup, legalized again and repaired setup a second time before hold. The tree
and both branches came out as in the fourth run, and repair_design now buffered scan_en:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1006 buffers in 116 nets.

Each legalization moved cells by several microns on average and lengthened the wires again, and the
second repair did not make up for it:

==========================  =============  ==============  ===========
legalization                average move   largest move    HPWL
==========================  =============  ==============  ===========
after the tree              8.5 um         326 um          +10%
after repair_design         2.6 um         338 um          +3%
after the first repair      3.1 um         187 um          +4%
after the second and hold   4.4 um         154 um          +5%
==========================  =============  ==============  ===========

The second repair ended at 47.5 ns of total slack before its legalization, nearly all of it on the
readout port as seen with two corners. After the legalization, with the slow corner alone loaded,
the core clock was at -3.647 ns on u_core.u_unwrap.partial_high_high[6] (total -145.5 ns), against
-2.175 ns for the fourth run's single repair. Every legalization in the full unwrap and CORDIC
regions undoes most of the repair before it, so the next run keeps a single legalization after the
repairs. The clock check passed (insertion 3.349 ns, skew 0.640 ns).

Hold with one corner loaded was +0.074 ns at the fast corner in functional mode, and +0.039 ns
(fast) and +0.258 ns (slow) in shift mode after the shift session's repair.
