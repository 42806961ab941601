Clock tree 6: one legalization after the repairs
================================================

This run is the stage as it stands in flow/cts.tcl and flow/shift_hold.tcl. Scan_en gets its buffer
tree from repair_design, setup and hold are repaired in the functional session and legalized once,
and the shift session repairs its own hold. The tree came out as in the fourth and fifth runs, and
the clock check passed at the slow corner in functional mode:

.. code-block:: text

   sinks: 4105 registers, 16 bank clock pins
   earliest: 2.709 ns at u_core.u_store.u_bank7.u_sram/A_CLK
   latest: 3.346 ns at u_core.u_readout.shift_data[38]$_DFFE_PN0P_/CLK
   mean register arrival 3.041 ns, mean bank pin arrival 2.730 ns
   insertion 3.346 ns (limit 3.500), skew 0.636 ns (limit 0.700)

The single legalization after the repairs moved cells by 5.3 um on average and 346 um at most, and
lengthened the wires by 6%. With one corner loaded at a time, the stage measured as follows:

================  ==============  ===============  ==============
mode and corner   setup WNS       setup TNS        hold WNS
================  ==============  ===============  ==============
func, slow        -2.175 ns       -120.77 ns       +0.226 ns
func, fast        +1.315 ns       0                +0.079 ns
shift, slow       +10.761 ns      0                +0.265 ns
shift, fast       +16.222 ns      0                +0.038 ns
================  ==============  ===============  ==============

The readout port met setup by 0.90 ns on rd_data[7] at the slow corner. The worst functional paths
were of two kinds. The unwrap's multiplier paths (u_core.u_unwrap.partial_low_high[27], -2.00 ns)
were already -0.91 ns at placement and lost the rest to legalization. The others carry hold delay
from the shift session. The path from u_core.u_registers.read_address[0] to
u_core.u_registers.rd_data[2] (-2.175 ns) runs through seven sg13g2_dlygate4sd3_1 cells in front of
the D pin, where the status read-back from the later groups joins it. The path from
u_core.u_store.arm_accept to u_core.u_iq_correct.diff_q[11] (-1.972 ns) carries five on the
settings load net. The shift session protects setup only in shift mode, so it puts the delay on the
shared end of these paths, where the functional paths cannot take it. That delay has to go on the
backward sources alone, or be repaired with the functional setup in view. Neither was done here.
