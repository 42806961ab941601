Placement 2: fences along the data flow
=======================================

Global placement now runs with one dbRegion and dbGroup per unit, found by instance path: the FIFO
at the west end of the north strip, then the I/Q correction, the CORDIC and the moments, the store
at the foot of the spine and the unwrap above it, the capture logic in the channel that its banks
face, the readout by the rd_clk pad, and the rest of the control in the south strip. Fences are
sized from their members' cell area. The unwrap is 131,000 um2 against the plan's 3,000 cells, so
it takes a neck of the north strip straight above the spine, and the CORDIC sits on both sides of
the neck. The fences are removed after global placement, so that the buffers of repair and of the
tree, which join no group, are legalized next to their nets.

.. code-block:: text

   fence unwrap     9684 cells   130885 um2 in (1275 773 1525 1470) (1315 1470 1486 1769)
   fence cordic     7476 cells   104450 um2 in (1168 1470 1315 1769) (1486 1470 1885 1769)

Every unit then sat in its region (the unwrap 68% in the spine and the rest in its neck), and the
core clock's setup improved by 2.7 ns with the same netlist:

===================  ===========  ===========
figure               placement 1  placement 2
===================  ===========  ===========
clk_core WNS         -3.530 ns    -0.826 ns
TNS                  -222.75 ns   -38.11 ns
north strip          52.0%        66.3%
spine                50.6%        57.8%
south strip          53.7%        34.6%
===================  ===========  ===========

The north strip and the spine are now above the plan's 55% and 45% by more than the check's 10
points, because the synthesized units are larger than the plan's estimate (38,800 cells against
22,200). The readout port (-3.8 ns) waits for the clock tree.
