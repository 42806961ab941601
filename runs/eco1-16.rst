ECO1 16: tap buffers merged into their 1.0 nets
===============================================

Trial t20 of ``make eco1`` on the base-8 1.0 database, with the scripts of commit 3cdb329: the third
of the well-founded attempts on the rerouted-net goal. It changed two things against trial eco1-15.
The pin rule asked for 0.5 um centred on each pin, room for a Via1 landing with the Metal2 spacing on
each side, in place of 0.2 um within the pin. And each of the 84 tap buffers, a new net apiece, was
merged into its 1.0 net where the driver had at least 0.8 ns of setup slack, and put back where the
driver then had less than 0.3 ns or a pin of the net gained a design-rule miss.

.. code-block:: text

   new cells with a pin or place taken by other nets' wires: 26 of 423
   tap buffers merged into their 1.0 nets: 65 of 84, 11 put back; design-rule misses 58 before, 69 merged, 58 after
   setup wns 0.351 ns after the taps

A first version that put every buffer back on any new miss in the design kept all 84: merged, the
count and window registers' outputs went over the fanout limit of 8 (for example
``count_accumulator[0]``, 9 loads), and the report names those pins without escapes, which the
first matching missed.

Results
-------

.. code-block:: text

   pass 1: nets to route 509, violations after 8 iterations 321
   pass 2: nets to route 606, violations 117
   pass 3: nets to route 634, violations 121
   pass 4: nets to route 643, violations 4
   pass 5: nets to route 645, violations 4 after 64 iterations; 2 shorts after the main routing,
           4 after the antenna round
   eco stage: nets to route 10, then 11

   PASS  frozen       6 of 6 items passed, 54 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail nets_rerouted: 646 (at most 234)

The route stage's last pass ended with violations, which the make recipe did not check: two Metal2
shorts at (1613, 447.6) um between released 1.0 nets of the store (``accepted_count[7]``'s and
``target_reached``'s next-state logic), counted twice after the antenna round. The merged taps' 1.0
nets now run from the count and window registers to the patch, and the second and third passes
stalled at 117 and 121 violations, most of them between those nets.

Trial t21 took t20's route and repair stages and released the nets of the remaining violations from
the first pass of the eco stage. The eco stage then reported no violation, but the four nets that it
released had no guides from its incremental global route, and the detailed router left all four
without a wire, with no message. The routing scripts now stop when a net to route has no guide
(``held_nets.py shapes``, seen to stop on t21's eco stage and to pass on eco1-15's last route pass).

=====================================  ===============  ===============
figure                                 eco1-15 (t19)    eco1-16 (t20)
=====================================  ===============  ===============
tap buffers                            84               30
new cells without a clear place        19 of 423        26 of 423
violations after the first pass        305              321
held nets released                     136              136
violations left by the route stage     0                4
nets rerouted                          690              646
cells added, removed, moved            435, 1, 0        393, 1, 0
setup WNS, func, slow (final stage)    +0.100 ns        +0.093 ns
=====================================  ===============  ===============

The 646 is the lowest count so far, but it comes with shorts, so it is not a usable figure, and the
taps keep their buffers. Trial eco1-15's whole sign-off then failed on a capacitance pin, so the
scripts went back to those of commit a1cea18, with the stop on unguided nets added. With three
attempts made (eco1-13, eco1-15, eco1-16), the goal stays in ``signoff/pending`` with 690 from
eco1-15 as its best figure, and 841 from run clean-10 as the release's.
