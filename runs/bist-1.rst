Memory BIST 1: run clean-5
==========================

``tests/bist_sim/run.sh`` on the final database of run clean-5 (commit b46420e), in ``make
handoff``. The netlist written from the final database runs in Verilator with the kit's cell models
and the bank's behavioural model. The testbench reads the ID register over SPI, starts the March C-
run with the BIST command, polls the status register until DONE, and reads the result and each
bank's first failing address.

.. code-block:: text

   ID 0x54424301
   MBIST_RESULT 0x00000003, DONE seen 96.0 us after the command (9 polls)
   bank 0: passed
   ...
   bank 7: passed
   memory BIST: passed, 8 banks

The run takes 96.0 us at the 115 MHz core clock, about 11,000 cycles for the solid and checkerboard
backgrounds on all eight banks in parallel. The bank model is behavioural, so the run checks the
BIST controller, its wiring to the banks and the result path, not the memory array.

Run clean-7 (commit 624f13f), the release run, gave the same figures in its hand-off views: power
67.63 and 56.01 mW, drops of 0.42%/0.44% and 0.21%/0.20%, eight chains shifted as described, and
MBIST_RESULT 0x00000003 with DONE 96.0 us after the command (record clean-7).
