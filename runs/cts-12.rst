CTS 12: where clean-3 lost setup, and the bank clock lead
==========================================================

Clean-3 (the flow of commit ad57a65, group clocks) had +0.18 ns of clk_core slack on some paths at
placement and -0.794 ns on the extracted wires of the routed chip, which two eco rounds brought to
-0.038 ns. This trial took clean-3's synthesized netlist and global placement and ran the placement,
tree and global-route stages again with the changes below, judging each at the tree stage. The
databases of clean-3 were read first to find the causes.

Setup repair strings buffers
----------------------------

The moments unit's IQ product path was -0.226 ns at placement and -0.650 ns after the tree stage. In
the tree stage's database it runs through 22 ``sg13g2_buf_1`` in series (``rebuffer6151`` to
``rebuffer6172``), all within 30 um of each other, which the resizer's setup repair added. The
stage was run again from its tree database with a count after each step:

.. code-block:: text

   CHAINCOUNT after repair_design -match_cell_footprint: rebuffer 108, buf_1 rebuffers fed by buf_1 rebuffers 0
   CHAINCOUNT after repair_setup -setup_margin: rebuffer 255, buf_1 rebuffers fed by buf_1 rebuffers 85
   CHAINCOUNT after repair_hold 0.08 40: rebuffer 255, buf_1 rebuffers fed by buf_1 rebuffers 85

The repair's own table ended at -0.127 ns, while the report after it, with the parasitics estimated
again, gave -0.763 ns on the same endpoint, so the repair does not see what its strings cost. The
path's hold slack through the string was +2.1 ns at the fast corner, so the string holds no hold
margin either. On clean-3's tree database, removing the 22 buffers (``remove_buffers``) and
repairing setup again met the path at +0.006 ns with 8 new cells and no new string.

The flow now removes every ``sg13g2_buf_1`` repair buffer that drives or follows another one alone
after each setup repair and repairs again, up to three times. In this trial the first repair left
88 such buffers, the second 23, the third none:

.. code-block:: text

   sg13g2_buf_1 repair buffers in strings: 88
   sg13g2_buf_1 repair buffers in strings: 23
   sg13g2_buf_1 repair buffers in strings: 0
   cts: setup wns -4.857 ns tns -42.55 ns, hold wns -2.952 ns
     clk_core       -0.131 ns  u_core.u_moments.product_iq_low[13]$_DFF_PN0_/D

(The -4.857 ns is the flow's own estimate of the readout outputs before their one-corner sessions,
as in every earlier tree report.) After global routing the resizer's ``remove_buffers`` crashed the
router in ``grt::GlobalRouter::removeNet`` when it took a delay buffer out of a routed clock net
(signal 11), so strings are removed only before global routing.

Long weak drivers after global routing
--------------------------------------

On clean-3's global-route database, after the shift-mode sessions, the worst store path
(``u_bank1.select`` to ``rec_data[59]``) was -0.601 ns on routed lengths and -0.794 ns extracted. It
spends 3.8 ns in two gates, a ``sg13g2_nand2_2`` in bank 0's channel driving 0.455 pF (2.2 ns edge)
and a ``sg13g2_nor2_2`` driving 0.186 pF, on the way from the bank mux to the spine. The global-route
repair had left the worst path at -0.403 ns and met this one; the shift-mode hold sessions and the
router's detours took the rest. Setup after the tree and after global routing is now repaired to a
0.3 ns margin, so that such paths are buffered while the repair can still see them.

Bank clock lead
---------------

At the end of clean-3's tree stage the bank clock pins were 0.145 ns ahead of the store's result
registers, where 0.4 ns had been set when the branch was hung: legalization and repair after the
hanging moved the branch's buffers. On routed lengths the lead was 0.003 ns and extracted 0.047 ns
(bank pins 3.202 and 3.101 ns, result registers 3.205 and 3.148 ns), which is why the store's write
data nets relied on slow edges for their hold (record signoff-4).

On this trial's tree database the placement estimate put the bank pins 0.328 ns ahead of the group 0
registers and the capture registers 0.035 ns after them; a global route of the same database gave
0.198 ns and 0.120 ns. The branches are therefore set again at the end of the tree stage to leads of
0.6 and 0.15 ns on the estimate, and after global routing delay is added to bring them to 0.4 ns and
level, since delay cannot be taken out there. The tree stage of this trial ended with:

.. code-block:: text

   bank clock pins at 2.583 ns, capture registers at 3.013 ns, group 0 registers at 3.172 ns, bank lead 0.589 ns

Input pads
----------

In clean-3 the ``test_mode`` pad's core-side output drove three buffers 1.3 to 2.5 mm away, at the
core centre and beyond, and 9 antenna diodes, over one wire, for a 1.422 ns edge against its 1.2 ns
limit. Every input pad whose loads lie more than 300 um away now drives them through a
``sg13g2_buf_8`` on the core edge beside it (25 pads in this trial, among them ``test_mode``,
``scan_en``, ``rst_n`` and most strobe inputs). A first version held that buffer and its input net
untouched, and the shift-mode hold repair then stopped with RSZ-3009 on ``strobe_sample[10]``, whose
scan-in needs hold delay there, so neither is held now.

Global route
------------

The trial went on through the global-route stage, still on the old RTL. The bank lead there was
0.363 ns after the trim, the repair left the worst clk_core path at -0.420 ns, again the moments
unit's IQ product (clean-3: -0.403 ns), with 12 ``sg13g2_buf_1`` in strings that the stage may not
take out, and shift-mode hold at the fast corner ended at -0.140 ns before the eco stage (clean-3:
-0.145 ns). The moments change of record place-10 removes that path, so the trial was not routed.

=========================================  ================  ================
figure                                     clean-3           cts-12
=========================================  ================  ================
clk_core setup at placement                -0.226 ns         -0.226 ns
clk_core setup after the tree stage        -0.650 ns         -0.131 ns
sg13g2_buf_1 repair buffers in strings     85 (tree stage)   0
bank lead, end of the tree stage           0.145 ns          0.589 ns (set)
clk_core setup after global-route repair   -0.403 ns         -0.420 ns
=========================================  ================  ================

The leads are taken against the mean group 0 register in cts-12 and against the store's result
registers in clean-3's column.
