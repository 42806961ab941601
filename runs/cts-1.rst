Clock tree 1: trunk and subtrees
================================

The first tree used a trunk of sg13g2_buf_16 every 250 um from the clk pad along the south strip
and up the spine, and subtrees with a buffer distance of 100 um. The group arrivals at the slow
corner were above the 3.5 ns insertion limit before any balancing:

.. code-block:: text

   group arrivals before balancing: 3.976 3.521 4.237 3.524 ns

A clock path to a group 2 register showed where the time went: 0.45 ns to the pad output, 1.13 ns
in eight trunk buffers, 0.49 ns in the group mux, whose output also drove the long wire to the SPI
root's test input, and fourteen buffer levels in the subtree. Groups 1 and 2 each span both strips,
and the 100 um buffer distance gave a level for every 100 um of span. Legalization after the tree
also raised the wire length by 6%, mostly from sg13g2_buf_16 sink buffers packed into full rows.

The next run spaced the trunk buffers 400 um apart, raised the buffer distance to 200 um, used
sg13g2_buf_4 at the leaves and sg13g2_buf_8 above them, and moved the test inputs of the strobe,
SPI and port muxes behind a buffer of their own. Placing that buffer before clock_tree_synthesis
made the tree builder skip three group nets (CTS-0105), so it is now added after the tree.
