Clock tree 10: fitted wire parasitics, split tree roots, and hold padding on the reset trunk
==========================================================================================

Sign-off run signoff-1 failed setup by 3.646 ns on read-record paths whose cells drive long
routed wires. The flow had estimated those wires with the platform's layer values, so a fit of the
sign-off's extraction of route-1 was made first: the routed length of each of 9,399 nets on
Metal2 to Metal5 (from the final DEF) against its wire capacitance and resistance in the slow
corner's SPEF, by least squares.

=========  ====================  ====================  =================  ==================
layer      fitted capacitance    platform capacitance  fitted resistance  platform resistance
=========  ====================  ====================  =================  ==================
Metal2     0.181 fF/um           0.169 fF/um           0.44 ohm/um        2.54 ohm/um
Metal3     0.196 fF/um           0.183 fF/um           0.44 ohm/um        1.54 ohm/um
Metal4     0.209 fF/um           0.166 fF/um           0.44 ohm/um        0.63 ohm/um
Metal5     0.232 fF/um           0.086 fF/um           0.44 ohm/um        0.68 ohm/um
Via1-4     -                     -                     20 ohm a cut       2 ohm a cut
=========  ====================  ====================  =================  ==================

The fitted capacitance is the slow corner's, which the sign-off scales by 1.12 (0.88 at the fast
corner). The median error of the fit is 9% for capacitance and 0.1% for resistance. The worst net
of signoff-1, ``u_core.u_store.pair_word[192]``, is 1,919 um long after routing (1,556 um of it on
Metal5, against a placed span of about 1,070 um). At global route it read 0.193 pF with the
platform's values and reads 0.434 pF with the fitted ones; the sign-off extracted 0.452 pF.
``flow/rc.tcl`` now sets the fitted values for every stage.

This run (flow edits on top of commit f8b6c93, not committed as such) rebuilt placement and the tree with the fitted values, split the
tree builder's roots that drove up to 32 leaf buffers (37 nets, into parts of at most 8) and gave
the readout's port registers a reset branch of their own. The tree itself came out as planned:

.. code-block:: text

   clock nets split for fanout: 37
   taps before balancing: 2.379 to 3.149 ns
   taps after balancing: 3.082 to 3.225 ns
   group arrivals: 3.137 3.166 3.127 3.116 ns
   bank clock pins at 2.741 ns, capture registers at 3.184 ns, group 0 registers at 3.142 ns

Hold repair still put four delay cells on the shared reset trunk, between the core reset
synchronizer and the new branch:

.. code-block:: text

   0.250   10.147 ^ u_core.u_reset_core.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.294   10.435 ^ hold6271/X (sg13g2_dlygate4sd3_1)
   0.233   10.668 ^ hold6267/X (sg13g2_dlygate4sd3_1)
   0.248   10.916 ^ hold6272/X (sg13g2_dlygate4sd3_1)
   0.030   10.946 v u_core.u_reset_core.released_sg13g2_nand2_2_B/Y (sg13g2_nand2_2)
   0.246   11.191 v hold6268/X (sg13g2_dlygate4sd3_1)
   ...
   4.313   13.009   clock network delay (propagated)          clk_rd_port, fast corner
           -0.878   slack (VIOLATED)                         removal at rd_data[3]

That trunk feeds every store register, and the same padding is what broke their recovery by
0.799 ns in signoff-1. The removal miss itself is not real. In a session with the fast corner
alone, the readout port clock reaches the port registers 1.866 ns after the clock edge, not
4.313 ns, and the same path has 1.546 ns of removal slack. With both corners loaded, the divided
clock takes the slow corner's latency up to its divider at the fast corner, and the fast corner's
at the slow one. The same cause shows recovery into the port registers 8 ns tighter than it is,
which is why hold repair stopped short.

Fixes for tree 11: the reset trunk (the nets from each reset synchronizer to the root of its
buffer tree) is held untouched during every hold repair; paths into the divided clocks are left out
of setup and hold repair in sessions with both corners loaded; and the port registers' hold is set
after the global route's repair in a session with the fast corner alone (``flow/readout_hold.tcl``).
