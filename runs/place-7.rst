Placement 7: the outline at RTL freeze
======================================

Placement 6 left 57.1% of the free core in use, the fenced north strip at 70% and the channel rows
at 96%, and three rounds of global routing overflowed on the vertical layers. Before choosing the
outline, the congestion report of three rounds of global routing with congestion allowed was binned
by position for several placements of the same netlist (commit aece208's synthesis). The overflow
stood over the banks, where Metal2 and Metal4 have no capacity, on nets that had no room to go round
through the spine or the margins: the capture register outputs (``bank_dout``) on their way to the
store at the spine's foot, and the moment sums and coefficients between the registers in the south
strip and the moments and I/Q correction in the north strip.

===============================================  =======  ==========  =========
placement                                        free     overflow    core slack
===============================================  =======  ==========  =========
2,080 x 1,460 um, 100 um channels, fenced units  46.5%    16,405      +0.114 ns
2,080 x 1,460 um, 100 um channels, unfenced      46.5%    7,050       +0.026 ns
2,080 x 1,370 um, unfenced                       53.1%    3,681       +0.028 ns
2,080 x 1,370 um, unfenced, no south strip       53.1%    6,010       -
2,000 x 1,424 um, unfenced                       53.3%    5,022       -
2,080 x 1,370 um, readout fenced (this run)      53.2%    5,710       +0.011 ns
===============================================  =======  ==========  =========

Overflow is the sum over the congestion report of three rounds; the figure differs from the
per-layer table of the earlier records, which was not written by these runs. Letting the placer
spread every unit cut the overflow by more than half, and a core of 2,080 x 1,370 um gives 53% of
the free area. The readout stays fenced beside the east pads (504 cells in 130 x 108 um), since its
port registers set the readout's data-to-clock mismatch.

.. code-block:: text

   fence readout: 504 cells, 8183 um2 in (2350 978 2480 1086)
   [INFO RSZ-0038] Inserted 3245 buffers in 1770 nets.
   placed: setup wns -3.829 ns tns -32.73 ns, hold wns 0.104 ns
     clk_core        0.011 ns  u_core.u_registers.rd_data[15]$_DFFE_PN0P_/D
     clk_rd         -3.829 ns  rd_data[7]
   utilization: 53.2% of the free core, target 53%
   chains:      615 to 631 flops, the longest 2.6% longer than the shortest, limit 5%

The floorplan check passes: every region's rows are within 10 points of 53% (north strip 53.7%,
south strip 50.0%, spine 55.5%, margins 50.5% and 49.9%, channel rows 60.8%). The readout port's
slack is the ideal-clock figure that every placement shows. The experiments other than this run were
made in scratch copies of the flow and are not kept.
