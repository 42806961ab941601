Clock tree 3: bank branch and repair
====================================

With the parasitics estimated again after the bank pins were reconnected, the stage ran through
repair on the placement of 38,300 cells. The rounding of the balancing step now overshoots:

.. code-block:: text

   group arrivals after balancing: 3.532 3.698 3.598 3.636 ns
   bank clock pins at 3.389 ns, group 0 registers at 3.545 ns

The bank pins came only 0.16 ns ahead of the group 0 registers, against the 0.4 ns planned, because
the branch starts at the same mux output as the group 0 subtree and its two long buffer stages cost
as much as the subtree's levels. Adding delay cannot make it earlier. Since both inputs of the
group 0 mux carry the root clock, the branch can start at the end of the trunk instead, ahead of
the mux, which saves its 0.3 to 0.5 ns.

Setup repair ended at -4.98 ns on rd_data[7] and hold repair at -1.94 ns on the readout port
registers, both on the readout port, where a forwarded clock is the data and the help warns that a
session with both corners mixes their latencies:

.. code-block:: text

   final |  4 |  414 |  245 |  0 |  253 |  +0.2% |  -4.981 |  -46.0 |  -44.4 |  16 | rd_data\[7\]
   final |  0 |  211 |    0 | +0.2% |  -1.937 | -35.283 | u_core.u_readout.rd_valid$_DFF_PN0_/D

The run then stopped at the placement check:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (5).
   [ERROR DPL-0033] detailed placement checks failed.

The five trunk buffers had been fixed where insert_buffer put them, off the site grid, so the
legalizer left them there. They are now legalized first and fixed afterwards. Not yet run: that
fix, the early bank branch, a measured first balancing step, and the readout port's timing with one
corner loaded.
