CTS 13: clock pins on long branch nets
======================================

Run clean-4 failed the sign-off's clocks check on one pin in each mode:

.. code-block:: text

   fail slew/func/typ_1p20V_25C   151.84 ps (at most 150), u_core.u_fifo.drop_toggle$_DFFE_PN0P_/CLK; 1 of 5017 pins over
   fail slew/shift/typ_1p20V_25C  151.84 ps (at most 150), u_core.u_fifo.drop_toggle$_DFFE_PN0P_/CLK; 1 of 5017 pins over

The clock pins' slews on clean-4's final database, with its typical and slow SPEF, were read in one
session a corner. Two pins stand apart from the other 5,023, whose worst is 75 ps at typical:

.. code-block:: text

   typical 0.1518 u_core.u_fifo.drop_toggle$_DFFE_PN0P_/CLK
   typical 0.1416 u_core.u_fifo.memory[15]$_DFFE_PN0P_/CLK
   typical 0.0752 u_core.u_fifo.memory[41]$_DFFE_PN0P_/CLK
   slow    0.1986 u_core.u_fifo.drop_toggle$_DFFE_PN0P_/CLK
   slow    0.1797 u_core.u_fifo.memory[15]$_DFFE_PN0P_/CLK

Cause
-----

On clean-4's tree database the strobe clock's tree has three branch nets that drive both leaf
buffers and registers: ``clknet_4_14_0_u_core.clk_strobe`` (a ``sg13g2_buf_16`` driving four leaf
buffers, ``drop_toggle`` and ``memory[41]``, terminals spread over 1,185 um),
``clknet_4_5_0_u_core.clk_strobe`` (``memory[15]``, 723 um) and ``clknet_4_15_0_u_core.clk_strobe``
(``u_read_gray_sync.q[1]``, 407 um). A register there sees the edge of the whole branch wire
instead of a leaf net's. The placement estimate at the tree stage gave ``drop_toggle`` 0.156 ns and
``memory[15]`` 0.113 ns at the slow corner, against 0.199 and 0.180 ns extracted, so a threshold on
the estimated slew would have missed ``memory[15]``. Every other net that mixes registers and
buffers is a leaf net whose only other load is the tree builder's ``sg13g2_inv_1`` dummy load.

Fix
---

After the fanout split, the tree stage gives every register or clock gate on a net that drives a
tree buffer (``clkbuf_*``) and spans more than 300 um a ``sg13g2_buf_4`` of its own beside it, so
it sits at leaf level like its neighbours. On clean-4's placed database (trial cts-13, commit
b46420e) the step buffered exactly the four registers above, and the tree stage's own summary was
unchanged: core clock +0.063 ns before global routing, bank lead 0.596 ns on the estimate.

.. code-block:: text

   clock nets split for fanout: 34
   registers on long branch nets given a leaf buffer: 4
   bank clock pins at 2.585 ns, capture registers at 2.987 ns, group 0 registers at 3.181 ns, bank lead 0.596 ns
   cts: setup wns -4.859 ns tns -41.87 ns, hold wns -2.806 ns

The trial stopped at the end of the tree stage's first session. Its effect on the sign-off is
measured in run clean-5.
