Placement 6: the committed timing RTL in this flow
==================================================

This run rebuilt the stages from synthesis with make place on commit af63e48, whose placement
scripts are those of commit dd5867b. Setup held at the core clock:

.. code-block:: text

   placed: setup wns -3.811 ns tns -32.72 ns, hold wns 0.113 ns
     clk_core        0.184 ns  u_core.u_store.u_bank5.u_sram/A_MEN
     clk_rd         -3.811 ns  rd_data[7]
   Design area 1900417 um^2 69% utilization.

Repair_design found 1,612 fanout violations and inserted 3,047 buffers, and the legalization after
it moved cells by 17.7 um on average and lengthened the wires by 26% (2,842,335 to 3,590,605 um).
The regions of the north strip and the spine were filled to 71%.

Three rounds of global routing on this placement, before the tree, left less overflow than on the
old netlist, and the unwrap's neck was no longer the worst place:

.. code-block:: text

   Metal2   37.22%   10822
   Metal3   36.84%    5025
   Metal4   30.58%   28692
   Metal5   23.17%    3748
   Total    29.99%   48287

Nearly three fifths of it is vertical overflow on Metal4. The worst is in the lower spine and along
its edges (x 1200 to 1600 um, y 600 to 900 um, up to 875 in a 100 um bin), where the store at the
spine's foot reaches all eight banks. More stands at the west channel mouths and over the lower bank
row. Placement 3's netlist had 53,664 at the same point.
