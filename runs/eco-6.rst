ECO 6: the design-rule fix of commit 1e153b7 on clean-4's database
==================================================================

A third eco round, with the round-2 settings and the eco script of commit 1e153b7 (every driver of a
design-rule miss is a candidate, whatever its edge), was run on the eco-2 database of run clean-4,
followed by the final stage's functional session, and the sign-off's electrical, slack and antenna
checks on its result (``--only electrical,slack,antenna``, out folder eco3). This is a trial on a
copy of that build, not a clean run.

.. code-block:: text

   slow drivers on failing paths or design-rule misses: 2
   drivers sized up: 2, buffered: 0, left for hold: 0
   nets to route again: 13
   antenna violations after routing: 2
   FAIL  antenna      0 of 1 items passed, 80 s
         fail nets: 2 nets break an antenna rule: net1709 on Metal3 at wire1707/A (ratio 367.67, at most 200.00),
              net3428 on Metal3 at load_slew3428/A (ratio 289.15, at most 200.00)
   FAIL  electrical   19 of 20 items passed, 112 s
         fail pending/*: nothing fails under the pending row prairie_tbc:electrical: remove the row
   PASS  slack        39 of 39 items passed, 112 s

The two drivers of the bank BIST address pins were sized up, and every electrical item passed at
every corner in both modes (the one failing item says that the pending row has nothing left under
it). Setup stayed at +0.152 ns in the flow's own final report. The round's router left two antenna
violations after its three diode rounds on nets that it had routed again, which the sign-off counts,
so a third round is no fix by itself; in a clean run the change acts in the two existing rounds. The
clocks and routing checks were not run here.

=========================================  ================  ================
figure                                     clean-4           eco-6
=========================================  ================  ================
slew pins over, slow                       4                 0
setup WNS, slow, functional                +0.151 ns         +0.152 ns (flow)
antenna violations                         0                 2
=========================================  ================  ================
