IR 2, acquisition workload over its strobes alone: run scan-enable-1
====================================================================

The functional power variant now takes its activity from the window between the first and the last
strobe of the workload case at the pins, which the bench run ``test=workload`` prints as
``acquisition_start_ns`` and ``acquisition_end_ns``. Before, the window was the whole run, 855.8 us,
of which the 12,000 strobes at 55 MS/s took about a quarter and the readout of 32,768 bytes about two
thirds (record ir-acquisition-1). The front pipeline, the moments and the bank read-modify-write run
only while strobes flow, so the whole-run average was mostly readout and idle.

.. code-block:: text

   FIGURE acquisition_start_ns 37573.1
   FIGURE acquisition_end_ns 255738.9

The window is 218.17 us, 11,999 strobe periods of 18.182 ns, and every strobe of the case is
accepted (STROBE_ACCEPTED 12,000, STROBE_DISCARDED and FIFO_DROPPED 0 in the case's expectations).
The clear after the arm (about 515 cycles) comes before the window and the last strobe's trip
through the pipeline after it.

Release 1.0, final database rebuilt in run scan-enable-1 (DEF equal to clean-11's), sign-off run of
commit 8ef6c97, mode ``func``, typical corner, 100% of 162,137 pins annotated:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1085 s
         pass total 72.95 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 1628 s
         pass drop/VDD 0.4655 % (at most 1.6), 5.59 mV at rebuffer6501 (1542.2, 1092.87)
         pass drop/VSS 0.47692 % (at most 1.6), 5.72 mV at ANTENNA_588 (1335.6, 1088.64)

==============================  =====================  =====================
power, by kind (mW)             whole run (clean-5)    acquisition window
==============================  =====================  =====================
internal                        42.356                 46.249
switching                       25.255                 26.683
leakage                         0.015                  0.015
clock network                   32.013                 32.159
sequential                      20.163                 22.368
combinational                   3.031                  9.518
banks                           0.373                  1.736
pads                            12.046                 7.166
total                           67.63                  72.95
==============================  =====================  =====================

The combinational power triples and the banks' rises from 0.37 to 1.74 mW, since the datapath and
the read-modify-write now run in every cycle of the window, while the pads' falls because the
readout port is idle in it. The worst drop stays at the same two places above the spine, and the
margin to the 1.6% limit (the specification's 2% at 1.25 times the workload's power) is still more
than three times the drop. As before the figures rest on the typical corner and the banks' LEF
abstract, so they are estimates, glitch power is left out, and IOVDD and IOVSS are not analysed.

Release 1.1 ran the same variant in its sign-off of run scan-enable-2 (commit 7b18beb), on the
final database with the scan enable gate, over the same window:

.. code-block:: text

   PASS  power        5 of 5 items passed, 2045 s
         note: activity is counted from 37573.1 to 255739 ns of the run's 855786
   PASS  ir           2 of 2 items passed, 2250 s
         drop/VDD 0.46617 % (at most 1.6), 5.59 mV at rebuffer6501 (1542.2, 1092.87)
         drop/VSS 0.47783 % (at most 1.6), 5.73 mV at ANTENNA_588 (1335.6, 1088.64)

Its power is 73.10 mW, 0.15 mW above 1.0's, at the same worst places. Release 1.0's figures in the
same run equal those above.
