Clock tree 8: the tree builder across the bank block
====================================================

With the logic spread over the whole core (placement 7), each scan group's registers lie in every
region, and the tree builder was given one net for each group mux as before. Its settings were varied
on the same placement, and the tree of each run was measured by the project's clock check at the
slow corner, times counted from the ``clk`` bond pin:

=====================================================  =========  =======  ============
tree builder settings                                  insertion  skew     mean register
=====================================================  =========  =======  ============
buf_4 and buf_8, 200 um, as in tree 7                  3.712 ns   1.112 ns  3.040 ns
buf_8 and buf_16, 400 um between buffers               3.225 ns   1.137 ns  2.588 ns
buf_4 and buf_8, 300 um, cluster diameter 50 um        3.572 ns   1.306 ns  2.781 ns
=====================================================  =========  =======  ============

The first and third rows also had ``-obstruction_aware -balance_levels``; the same options on the
second setting left every arrival as it was. Larger buffers at longer spacing took half a
nanosecond off the insertion, but no setting brought the skew near 0.7 ns. The earliest and latest
registers were both in the unwrap, 0.5 ns before and 0.64 ns after the mean.

The late registers hang on leaf buffers 1.3 to 1.8 mm from the buffer that drives them:

.. code-block:: text

   clkbuf_leaf_126_u_core.clk_g1  sg13g2_buf_4 0.505  from clkbuf_6_63__f_u_core.clk_g1 dist 1816 um
   clkbuf_6_63__f_u_core.clk_g1 at 1565 771
      -> clkbuf_leaf_126_u_core.clk_g1 at 2455 1697  its 7 sinks centroid 2446 1690

The tree builder placed its level-6 branch points for the north-east registers on the east edge of
the spine, at x = 1565 um and y from 770 to 1130 um, before legalization. Their ideal positions lie
over the right bank column, and the builder moves a branch point off a macro to the nearest free
place, which is the spine. With the clock wire at 2.5 ohm/um in the platform's estimate, 1.8 mm of
unbuffered wire costs about 0.6 ns, so every register beyond the banks came late.

Fix, in tree 9: the trees are built per area instead of per group. Each group's registers are split
by area (sixths of the north and south strips, thirds of the spine, each channel; margin registers
go to the nearest area, and an area with more than 200 of one group's registers is cut in parts).
Each part gets a tap inverter at the centroid of its registers, fed from an inverting hub beside the
group mux by a chain of buf_16 stages at most 600 um apart that runs along the spine or a strip, so
no clock wire crosses a bank. The tree builder then works on each tap's net alone, and the taps are
balanced on the slowest by buf_4 stages ahead of them. The tree builder skips a net driven by a
buffer, so taps and hubs are inverters, two to each path.

On the same placement the taps came out between 2.35 and 3.45 ns before balancing (slowest: 163
CORDIC registers at the north-east end of the north strip, 0.5 ns below their tap). The same runs
in shift mode met setup with 10.98 ns to spare and hold with 0.047 ns after repair. These runs were
made in scratch copies of the flow and are not kept. The balancing rounds first allowed a step of
0.03 ns a buffer, which overshot one tap by 1.5 ns; the step is now at least 0.06 ns and a round adds
at most 12 buffers to a tap.
