Clock tree 4: branches from the trunk end
=========================================

The trunk buffers are now legalized before they are fixed, and the run went through the tree, both
branches, repair and the clock check. Three changes took the group arrivals down by up to 0.47 ns.

The clock path to a group 0 register of the third tree showed that each group mux drove 0.19 pF,
because the tree builder had put the root of the test input's own tree beside the strobe, spi or
port mux, up to 1 mm away. The mux took 0.50 ns at a slew of 0.59 ns, and the register tree's root
buffer behind it another 0.35 ns. A buffer beside the group mux now takes that wire. The trunk step
went from 400 to 650 um, which leaves five buffers instead of six, since a sg13g2_buf_16 stage costs
about 0.15 ns however short its wire. The groups then needed no balancing:

.. code-block:: text

   clock trunk: 5 buffers
   group arrivals before balancing: 3.060 3.005 3.011 3.042 ns
   group arrivals after balancing: 3.060 3.005 3.011 3.042 ns

The bank clock pins and the capture gates now hang on two branches that start at the trunk's end,
ahead of the group muxes. In the third tree the capture gates sat on the bank branch, so the capture
registers would have come about 0.75 ns after the bank pins, above the insertion limit. Each branch
was brought to its target by one buffer to measure the step and then the nearest count at that step:

.. code-block:: text

   capture registers at 2.604 ns, bank clock pins at 1.915 ns before delay
   bank clock pins at 2.696 ns, capture registers at 3.129 ns, group 0 registers at 3.065 ns

The clock check passed at the slow corner in functional mode:

.. code-block:: text

   sinks: 4105 registers, 16 bank clock pins
   earliest: 2.709 ns at u_core.u_store.u_bank7.u_sram/A_CLK
   latest: 3.359 ns at u_core.u_readout.shift_data[38]$_DFFE_PN0P_/CLK
   mean register arrival 3.047 ns, mean bank pin arrival 2.730 ns
   insertion 3.359 ns (limit 3.500), skew 0.650 ns (limit 0.700)

With the slow corner alone loaded, the readout port met setup on the third tree by 0.842 ns on
rd_data[7]. The -4.98 ns of the stage's own report comes from its two corners, which give the
divided clock the fast corner's latency in one place and the slow corner's in another. The capture
edge travels from the divider flop through an sg13g2_mux2_1 test mux and the rd_clk pad into 10 pF
(9.56 ns from the clock edge), and the data from the same flop through the inverter, the port clock
mux, the port tree, the port register, its test mux and a 16 mA pad (10.93 ns from the edge before
it), against 6.7 ns of output delay in a 17.392 ns period. The repair tools still saw that figure,
so they worked on the readout port in vain, but the nine endpoints hold no other path.

Repair with legal positions brought the core clock close to zero, with all of the remaining 41 ns
of total slack on the readout port. Legalizing the repaired netlist then moved cells by up to 302 um
in the full unwrap region (HPWL +5%), and the core clock ended at -1.831 ns on
u_core.u_unwrap.partial_low_high[27], a path of 9.9 ns of logic. Legalizing the tree itself had
already moved cells by 8.5 um on average (326 um at most, HPWL +10%). The next run repairs setup a
second time after that legalization.

Hold at the fast corner alone was +0.079 ns in functional mode. Shift mode needed its own repair: the
strobe_sample pins feed the group 3 FIFO registers three delay steps after the root, so hold was
-6.842 ns at the two corners before repair and +0.029 ns after 395 buffers.

After the shift session, with one corner loaded at a time, the stage measured as follows:

================  ==============  ===============  ==============
mode and corner   setup WNS       setup TNS        hold WNS
================  ==============  ===============  ==============
func, slow        -2.175 ns       -117.86 ns       +0.214 ns
func, fast        +1.288 ns       0                +0.079 ns
shift, slow       +10.047 ns      0                +0.261 ns
shift, fast       +15.905 ns      0                +0.029 ns
================  ==============  ===============  ==============

The worst functional endpoints were then u_core.u_registers.rd_data[2] (-2.18 ns) and
u_core.u_iq_correct.diff_q[11] (-1.97 ns), on the status read-back and the coefficient paths, which
run backwards between groups in shift mode. Neither was among the worst before the shift session,
whose repair protects setup only in shift mode.

Global routing on this database then reported scan_en's pad net with 4,890 terminals. Both modes hold
scan_en constant, so no repair had given it a buffer tree. The next run lifts the case analysis of
scan_en and test_mode while the design rules are repaired.
