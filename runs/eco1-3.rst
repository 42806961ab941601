ECO1 3: tap buffers, hold cells at the first ECO cell, copies of read_address
===============================================================================

Scripts of commit 7a3e774 with copies of the seven ``read_address`` registers, each stitched ahead of
its original in the chain. Every tap on a net that keeps its 1.0 loads went through a
``sg13g2_buf_1`` beside the net's driver, and hold delay cells went to the first input of an ECO cell
on the failing path.

.. code-block:: text

   tap buffers: 61
   read address copies: 7
   hold -0.672 ns at eco1_moments_ready_sg13g2_nand2_1_B/B: delay cell eco1_shift_slow_hold_0
   func_slow before: setup wns -0.152 ns tns -0.15 ns, hold wns 0.270 ns tns 0.00 ns

The hold cells now sit on the ``moments_ready`` branch alone, and shift hold is met (+0.145 ns). The
read multiplexer's path got worse: ``read_address[5]``'s clock-to-output went from 0.345 to 0.482 ns.
A copy stitched ahead of its original takes the scan input that the previous ``read_address``
register fed, and that hop now ran to the copy's place, 60 um and more from the original. The copies
were moved to one run of the chain ahead of the new AUTO_SNAPSHOT register.
