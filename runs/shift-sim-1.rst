Shift simulation 1: run clean-5
===============================

``tests/shift_sim/run.sh`` on the final database of run clean-5 (commit b46420e), in ``make
signoff`` and again in ``make handoff``. The netlist is written from the final database and simulated
with the kit's cell models in Verilator at zero delay, in test mode with ``scan_en`` high and the
shift clock at 25 MHz. Each chain takes alternating bits for one chain length and random bits after
through its ``strobe_sample`` pin, and the delay at which every bit comes back out of its
``rd_data`` pin must be unique and equal the length in the chain description that
``tests/chains.tcl`` traced from the same netlist.

.. code-block:: text

   chain 0: 1357 bits out of rd_data[0] after 615 shifts, as described
   chain 1: 1357 bits out of rd_data[1] after 615 shifts, as described
   chain 2: 1337 bits out of rd_data[2] after 635 shifts, as described
   chain 3: 1336 bits out of rd_data[3] after 636 shifts, as described
   chain 4: 1344 bits out of rd_data[4] after 628 shifts, as described
   chain 5: 1344 bits out of rd_data[5] after 628 shifts, as described
   chain 6: 1342 bits out of rd_data[6] after 630 shifts, as described
   chain 7: 1342 bits out of rd_data[7] after 630 shifts, as described
   shift simulation: passed

All 5,017 scan flops lie on the eight chains, 615 to 636 flops long (3.4% apart). The simulation has
no cell or wire delay, so shift timing is the sign-off's (shift hold +0.050 ns at the fast corner in
the same run), not this run's.

Run clean-7 (commit 624f13f), the release run, gave the same figures in its hand-off views: power
67.63 and 56.01 mW, drops of 0.42%/0.44% and 0.21%/0.20%, eight chains shifted as described, and
MBIST_RESULT 0x00000003 with DONE 96.0 us after the command (record clean-7).
