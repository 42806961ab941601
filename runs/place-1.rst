Placement 1: regions reported only
==================================

The flow as first committed placed every unit by connectivity alone and only reported the plan's
regions afterwards. The floorplan check showed the units spread across the core:

.. code-block:: text

   north_strip   52.0%   planned 55%
   south_strip   53.7%   planned 40%
   FAIL south_strip is at 53.7% utilization, planned 40% (10 points allowed)
   tbc_moments      north_strip      6678       0%
   tbc_unwrap       spine            9684      24%
   tbc_store        spine            4422      31%
   tbc_mbist        south_strip      1070      35%

The moments had drifted into the south strip beside the registers that read them back, and the
unwrap and store had spread over both strips. Timing after repair was dominated by the readout port
before the tree and by the store's record mux:

.. code-block:: text

   placed: setup wns -3.939 ns tns -222.75 ns, hold wns -0.189 ns
     clk_core       -3.530 ns  u_core.u_store.rec_data[63]$_DFFE_PN0P_/D
     clk_rd         -3.939 ns  rd_data[7]

The fix was to fence the units along the data flow during global placement (placement 2).
