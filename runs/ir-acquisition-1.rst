IR 1, acquisition workload: run clean-5
=======================================

The sign-off's power and IR checks on the final database of run clean-5 (commit b46420e), mode
``func``, typical corner. The activity comes from the bench run ``test=workload`` (55 MS/s over all
banks with back-to-back hits on one bin) on the final netlist, 855.8 us of it, with 100% of 162,137
pins annotated. Supplies are ideal at the six feed points of ``power.sources`` on the core pads, and
the drop is static.

.. code-block:: text

   PASS  power        5 of 5 items passed, 762 s
         pass total 67.63 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 855 s
         pass drop/VDD 0.4215 % (at most 1.6), 5.06 mV at rebuffer6501 (1542.2, 1092.87)
         pass drop/VSS 0.44017 % (at most 1.6), 5.28 mV at ANTENNA_588 (1335.6, 1088.64)

==============================  ============
power, by kind                  mW
==============================  ============
internal                        42.356
switching                       25.255
leakage                         0.015
clock network                   32.013
sequential                      20.163
combinational                   3.031
banks                           0.373
pads                            12.046
total                           67.63
==============================  ============

The worst drop on both rails lies in the middle of the core, above the spine between the bank
columns, where the distance to the core pads is greatest. The limit of 1.6% is the specification's
2% at 1.25 times the workload's power. Glitch power is left out, since the activity comes from a
simulation without cell delays, and the pads' own current and IOVDD and IOVSS are not analysed.
The figures rest on the typical corner alone and on the banks' LEF abstract, so they are estimates.

Run clean-7 (commit 624f13f), the release run, gave the same figures in its hand-off views: power
67.63 and 56.01 mW, drops of 0.42%/0.44% and 0.21%/0.20%, eight chains shifted as described, and
MBIST_RESULT 0x00000003 with DONE 96.0 us after the command (record clean-7).
