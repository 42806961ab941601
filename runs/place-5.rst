Placement 5: moments across the neck
====================================

Global routing of the fourth tree overflowed. After three rip-up rounds, with the flow's layer
adjustments, the congestion report put a quarter of the overflow in the unwrap's neck and the
CORDIC piece west of it (x 1200 to 1500 um, y 1500 to 1900 um). The rest was spread over the bank
columns, the spine's edges and the west margin:

.. code-block:: text

   Metal2   43.53%   18862
   Metal3   43.31%   13018
   Metal4   38.03%   48985
   Metal5   29.12%    8091
   Total    36.54%   88956

Most of the nets in the hot spot belonged to the CORDIC and the unwrap. Since the CORDIC lay across
the neck, its stage buses seemed to cross the unwrap there. This run, on the netlist of placement 3,
put the north strip in the order FIFO, I/Q correction, moments and CORDIC, so that the moments lay
across the neck instead. The placements of both orders were then routed globally for three rounds
each:

=====================  ================  =================
figure                 CORDIC at neck    moments at neck
=====================  ================  =================
overflow, 3 rounds     53,664            70,544
Metal4 overflow        31,897            46,290
clk_core WNS placed    -0.909 ns         -1.386 ns
=====================  ================  =================

The neck stayed as hot as before, since the unwrap itself makes it hot, and the CORDIC at the east
end added overflow over the bank columns. The order was put back. The congestion comes from the
regions' fill of 70% in the north strip and the spine, with vertical routes only in the spine and
the margins, and it needs more room there rather than another order.
