Global route 2: no overflow
===========================

The flow's own global route on tree 9 (commit 7c20e34) went on for 47 rounds with the layer
adjustments of the earlier runs (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and was stopped. A copy
of the same step with a congestion report every five rounds showed why: the overflow fell from
3,307 after five rounds to 507 after twenty, and then swung back to 2,193 after twenty-five, nearly
all of it horizontal at x = 2,500 to 2,700 um, where routes pushed off the banks had spilled into
the space between the core ring and the east pads.

==========================  ==============  ==============
rounds                      0.65 / 0.5 / 0.15  0.5 / 0.4 / 0.1
==========================  ==============  ==============
5                           3,307           852
10                          917             13
15                          651             2
20                          507             -
25                          2,193           -
==========================  ==============  ==============

With 0.5 on Metal2, 0.4 on Metal3 and 0.1 on Metal4 and Metal5, the flow's step reached no overflow
after 15 rounds, in 5.5 minutes:

.. code-block:: text

   Metal2          390074        111928           28.69%             0 /  0 /  0
   Metal3          603553        202779           33.60%             0 /  0 /  0
   Metal4          723181        104137           14.40%             0 /  0 /  0
   Metal5          905442        164695           18.19%             0 /  0 /  0
   Total          2622250        583539           22.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5232585 um
   global_route: setup wns -4.597 ns tns -102.19 ns, hold wns -0.867 ns
     clk_core       -0.769 ns  u_core.u_store.rec_data[43]$_DFFE_PN0P_/D

The core clock's setup reads -0.769 ns with global-route parasitics, in the session with both
corners loaded; the readout figures there carry the mixed-corner latency. The first antenna round
found 295 violations and the second 159. Detailed routing started from this database.
