IR 1, scan shift workload: run clean-5
======================================

``make ir-shift`` (the sign-off's power and IR checks with ``-D variant=shift``) on the final
database of run clean-5 (commit b46420e), mode ``shift``, typical corner. The activity comes from the
bench run ``test=shift_workload`` on the final netlist, alternating bits filling every chain so that
every scan flop toggles on each shift edge at 25 MHz, 614.4 us of it.

.. code-block:: text

   PASS  power   total 56.01 mW on the run +test=shift_workload, mode shift, corner typ_1p20V_25C
   PASS  ir      drop/VDD: 0.21192 % (at most 1.6), 2.54 mV at ANTENNA_377 (1540.56, 1054.62)
                 drop/VSS: 0.20367 % (at most 1.6), 2.44 mV at u_core.u_registers.coef_a[7]$_DFFE_PN0P_ (1354.5, 1073.22)

==============================  ============
power, by kind                  mW
==============================  ============
internal                        25.971
switching                       30.021
leakage                         0.015
clock network                   8.162
sequential                      16.649
combinational                   11.861
banks                           2.322
pads                            17.014
total                           56.01
==============================  ============

Shift toggles every flop, so combinational and pad power (the scan-out pads on ``rd_data``) are
higher than in acquisition, while the clock network's share is lower at 25 MHz. The worst drop lies
in the same area as the acquisition workload's, and is half of it. The same estimates apply as in
record ir-acquisition-1.

Run clean-7 (commit 624f13f), the release run, gave the same figures in its hand-off views: power
67.63 and 56.01 mW, drops of 0.42%/0.44% and 0.21%/0.20%, eight chains shifted as described, and
MBIST_RESULT 0x00000003 with DONE 96.0 us after the command (record clean-7).
