Clock tree 7: the committed timing RTL
======================================

This run was make cts on placement 6 (commit af63e48) with the stage of the sixth run. The tree
needed balancing this time, and the step measured with one buffer overshot group 2 by 68 ps:

.. code-block:: text

   group arrivals before balancing: 3.127 3.096 2.835 3.005 ns
   group arrivals after balancing: 3.127 3.096 3.195 3.134 ns
   bank clock pins at 2.696 ns, capture registers at 3.131 ns, group 0 registers at 3.131 ns

The clock check failed:

.. code-block:: text

   sinks: 4232 registers, 16 bank clock pins
   earliest: 2.695 ns at u_core.u_store.u_bank7.u_sram/A_CLK
   latest: 3.645 ns at u_core.u_readout.shift_data[0]$_DFFE_PN0P_/CLK
   mean register arrival 3.142 ns, mean bank pin arrival 2.716 ns
   insertion 3.645 ns (limit 3.500), skew 0.950 ns (limit 0.700)
   FAIL insertion 3.645 ns exceeds 3.500 ns

Fourteen sinks arrive after 3.45 ns. The worst are readout registers in the east margin, behind
clkbuf_5_28_0_u_core.clk_g0_regs, a sg13g2_buf_8 at the last level of the group 0 tree that drives
0.296 pF at a slew of 0.23 ns (0.362 ns), and the leaf buffer after it (0.388 ns). The others are
the new bank select registers of banks 4 and 5 at 3.54 ns. Group 0 spans the whole core, from the
store in the spine to the readout at the east edge, so one leg of its tree is far longer than the
rest. Sizing up the tree buffers that drive long wires, or a subtree of its own for the readout, would
bring those sinks back within 0.7 ns of the bank pins. Neither was run.

With one corner loaded at a time:

================  ==============  ===============  ==============
mode and corner   setup WNS       setup TNS        hold WNS
================  ==============  ===============  ==============
func, slow        -1.667 ns       -19.48 ns        +0.296 ns
func, fast        +1.289 ns       0                +0.079 ns
shift, slow       +10.284 ns      0                +0.202 ns
shift, fast       +16.067 ns      0                +0.058 ns
================  ==============  ===============  ==============

The worst setup path ends at u_core.u_store.u_bank3.u_sram/A_MEN (-1.58 ns in the stage's own
session, before the shift session). The bank enable travels from the store in the spine to bank 3 on
three cells that each drive 0.09 to 0.19 pF at slews of 0.6 to 1.3 ns. The setup repair stopped
after 31 resizes and 7 buffers with 11 endpoints left, while the nine readout outputs, whose -4.59 ns
exists only with both corners loaded, stayed its worst endpoints. The readout port itself met setup by
0.83 ns at the slow corner alone. The unwrap's adders follow at -1.12 ns.
