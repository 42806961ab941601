Placement 3: fences for the re-timed RTL
========================================

The RTL's timing changes moved the first level of the bank mux into each bank wrapper, beside its
capture register, and the unwrap grew to 142,700 um2. The channel fences, which held only the five
rows between the halos, then stopped global placement:

.. code-block:: text

   [ERROR GPL-0301] Utilization 105.481 % exceeds 100%.

Each channel's fence now also takes the spine's rows level with it, 25 um beyond the channel on
each side and half the spine's width for each column, and the store and unwrap fill the spine
between those bands. With the unwrap's neck sized at a fill of 0.58, the north strip was left at
79% for its own units, and the FIFO and I/Q fences passed 100% once the placer's padding was counted
(GPL-0301 at 104.9% and 104.1%). One fill is therefore computed for the spine and the north strip
together from their demand, which gave 70%, and the placer's one-site padding was dropped inside the
fences. Global placement then ran with every region below 80% by the placer's count.

The units need more than the plan's regions hold at the plan's utilization: the north strip and
spine together carry 533,000 um2 of cells in 754,000 um2 of rows, while the south strip is at 35%
and the side margins are nearly empty.
