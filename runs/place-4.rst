Placement 4: store bank select, pipelined moments, CORDIC at 12
================================================================

Placement 1 failed at clk_core by 3.53 ns, and every one of its 60 worst endpoints was in the store.
One bank select register drove the 8:1 mux of all 512 capture register bits across the four
channels, which lie up to about 1,800 um apart, and repair made that net a chain of 25 buffers:

.. code-block:: text

   u_core.u_store.merge_bank[0] -> 8:1 x 64-bit record mux -> u_core.u_store.rec_data[*]
   slack -3.5 to -2.2 ns, about 50 cells deep, 6.4 ns in the select's buffer chain

The select is now one-hot with a register per bank, so each one fans out only to its own bank's 64
AND gates beside the capture register, and the mux is an AND-OR with a per-pair OR ahead of the OR
across channels. The moments multipliers have registered inputs and outputs, and the unwrap's bin
multiply is split into partial products, their sum and the shift in three stages. CORDIC_ITERATIONS
is 12, the count within 12 to 18 that comes nearest the 30,000-cell estimate. The CORDIC and unwrap
pipelines are split across neighbouring scan-group clocks, which balanced the chains. The worst
clk_core path is now CONTROL.SOFT_RESET to a bank's A_MEN.

The run used the flow of commit dd5867b on the RTL of commit af63e48, in the build folder
build/rtl_timing (placement run 8 there, the last of eight runs that the RTL changes took, whose
worst clk_core slack ranged from -0.91 to +0.45 ns as small changes moved placement).

.. code-block:: text

   placed: setup wns -3.811 ns tns -32.72 ns, hold wns 0.113 ns
     clk_core        0.184 ns  u_core.u_store.u_bank5.u_sram/A_MEN
     clk_rd         -3.811 ns  rd_data[7]
   Design area 1900417 um^2 69% utilization.

============================  ===========  ===========
figure                        placement 1  placement 4
============================  ===========  ===========
clk_core setup WNS (ns)       -3.530       +0.184
all setup TNS (ns)            -222.75      -32.72
hold WNS, fast corner (ns)    -0.189       +0.113
logic cells (no buffers)      38,804       39,617
chain lengths (flops)         479 to 673   615 to 631
utilization of free core      not run      57.1%
============================  ===========  ===========

The whole of the remaining TNS is the nine readout outputs against clk_rd. Before the clock tree the
timer takes clk_rd at the rd_clk pin as ideal, so the 4.8 ns of the rd_clk pad into 10 pF is missing
from the clock side while the data side carries its own pad. The figure is judged after the tree,
where the two pads cancel and the 1.75 ns budget is left for the port register's clock path and the
test mux. The readout port therefore stays open until a propagated-clock run shows it.
Utilization was measured by the project's measure script and is above the 53% target at the present
outline, which is fixed only at RTL freeze.
