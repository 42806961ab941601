Global route 1: overflow at the unwrap's neck
=============================================

Global routing did not converge, so no routed database was written and detailed routing was not
started. The first run of flow/global_route.tcl on the fourth tree was stopped after six rip-up
rounds, once it had shown scan_en's pad net with 4,890 terminals, since that netlist was about to
change. To see the overflow without waiting for a hundred rounds, the same layers and adjustments
were then routed with -allow_congestion and a few rounds:

=========================  ============  ==========  ==========  ==========  ==========
database, rounds           Metal2        Metal3      Metal4      Metal5      total
=========================  ============  ==========  ==========  ==========  ==========
tree 4, 3 rounds           18,862        13,018      48,985      8,091       88,956
tree 5, 12 rounds          31,810        24,857      35,869      11,054      103,590
=========================  ============  ==========  ==========  ==========  ==========

More rounds did not help, though the fifth tree also carries scan_en's new buffer tree. Between
three and twelve rounds the total wire length grew from 6,956,884 to 9,214,459 um, detours reached
into the pad ring, and the overflow grew. The flow's own run on the sixth tree took about 1.5 minutes a round and was stopped
after eleven of its hundred.

The congestion report, binned by 100 um, puts the worst overflow in the unwrap's neck and beside it
(x 1100 to 1500 um, y 1500 to 1800 um), up to 2,956 in one bin, with most of the nets there from the
unwrap and the CORDIC. Smaller peaks stand at the west channel mouths (x 500 um, y 700 and 1200 um),
along both edges of the spine (x 1200 and 1500 um) and over the lower bank row (y 500 to 700 um).
The banks block Metal1 to Metal4, so every vertical route has to pass the spine or a margin, and the
north strip and the spine are filled to 70%.

Two changes were tried against the three-round figure. Lower adjustments on Metal2 and Metal3 (0.4
and 0.3) gave 59,655 on the fourth tree, which leaves a large overflow and would slow detailed
routing. Reordering the north strip made it worse (placement 5). The overflow comes from the
floorplan, which gives the unwrap and its neighbours too little room, and it needs more rows for the
north strip and the spine, or fewer cells there, before routing can converge.
