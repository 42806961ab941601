ECO 1: repair on extracted wires, left out of the final path
=============================================================

The eco stage of commit 7ce674a took route 2, extracted it in a session of its own, and repaired
design rules, setup and hold with both corners' parasitics read from that extraction, then routed
the changed nets again (371 nets; the router reached no violation, and the one antenna round took
11 violations to none). The final stage's extraction of the result was worse than route 2:

===================================  ==============  ==============
figure, slow corner, functional      route 2         after eco 1
===================================  ==============  ==============
core clock WNS                       -0.601 ns       -2.075 ns
TNS, every clock (with the readout)  -62.67 ns       -233.84 ns
===================================  ==============  ==============

The new worst path runs from ``u_registers.shadow_load`` through the buffer tree that the eco's
design-rule repair built for the unwrap unit's settings load:

.. code-block:: text

   6    0.460    2.898    2.100    7.032 ^ fanout7296/X (sg13g2_buf_1)
   8    0.465    2.933    2.397    9.429 ^ fanout7295/X (sg13g2_buf_1)
                                          -2.075   slack (VIOLATED)

The resizer had the extracted wires of the nets that existed and none for the nets that it made,
so it sized their drivers for bare pins, and the router then gave them 0.46 pF. It also reported
``makeBufferedNet failed`` on two bank write-data drivers, whose slew ended at 4.1 ns.

The final stage now takes route 2 directly. A second trial read placement estimates ahead of the
extracted wires, so that new nets would be sized on estimated wires; the resizer refused that mix:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The eco stage stays in the flow as ``make eco`` and out of the final path until its new nets get
parasitics of their own, for which this session had no time left.
