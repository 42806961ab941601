Scan enable 1: the scan enable gated with test_mode in release 1.1, and the acquisition power window
====================================================================================================

Fault
-----

*Prairie-TBC interface*, Pins, has ``scan_en`` ignored while ``test_mode`` is low, and the scan test
procedure of *Prairie-TBC integration* returns to functional use with ``scan_en`` still high. The
floorplan stage swaps every flop for its scan twin and ties its SCE pin to the ``scan_en`` pad's net,
and the 1.1 ECO joined its new registers to the same tree, so ``test_mode`` never reached SCE. With
``scan_en`` high every flop loads its chain predecessor on every edge of its clock. The RTL has no
scan multiplexers, and equivalence and the gate-level runs held ``scan_en`` at 0, so no check saw it.
The bank capture gates' test enable is ``scan_en`` alone in the RTL as well, which only holds those
gates open.

New bench run ``scan_enable`` (outside the bench list, which is full): ``scan_en`` high and
``test_mode`` low from time 0, a SCRATCH write of 0x12345678 and its read-back, an arm with a
target of 0 and the wait for ``done``, then the case ``dr1_low`` acquired, read out and compared.
On RTL it passes. ``tests/gate_sim/run.sh`` runs it on the netlist of a database. On the 1.0 placed
database (scan-inserted and stitched) it fails from the first cycles, and the run ``regmap`` passes
on the same netlist, so the harness itself works:

.. code-block:: text

   BENCH FAIL at 169.572 ns: rd_clk did not toggle on a core clock edge (3 cycles after rst_n rose)
   BENCH FAIL: 103368 checks failed in run scan_enable
   gate-level run scan_enable: FAILED (BENCH FAIL at 169.572 ns: rd_clk did not toggle ...)
   gate-level run regmap: passed

Each gate-level run took about 7 minutes to build at four threads and 19 to 23 s to simulate.

Mend
----

In the 1.0 database the ``scan_en`` pad drives one ``sg13g2_buf_8`` (``pad_buffer_scan_en1062``),
whose output feeds a tree of 895 buffers to 5,017 flop SCE pins, the eight capture gates' SCE pins
and the shift-mode NAND of the clocking unit. The 1.1 insertion stage puts an ``sg13g2_and2_1``
(``eco1_scan_enable_gate``) of the ``scan_en`` and ``test_mode`` pad nets ahead of that buffer and
places it beside it, at (1365.60, 412.02) um after legalization:

.. code-block:: text

   scan enable tree behind eco1_scan_enable_gate with test_mode, ahead of pad_buffer_scan_en1062

The 1.1 patch gives the capture gates' test enable ``test_mode & scan_en`` in the RTL, so that the RTL
still describes the netlist. ``[[inserted]]`` holds ``test_mode`` alone in both configurations, so
equivalence now compares with ``scan_en`` free.

Case analysis on the 1.0 final database, slow corner, by a script that loads the final database and
each mode's constraints (not committed): every one of the 5,025 SCE pins is at constant 0 in the
functional mode and at constant 1 in the shift mode, so no SCE pin carries a timing path in either
mode.

Run
---

The build folder was empty (a new machine). ``make gds`` of commit 2422c8f, whose release 1.0 inputs
equal those of 8ef6c97, ran from 17:13 to 19:30 beside the work on the ECO, and its final DEF has
clean-11's hash:

.. code-block:: text

   b925f2438142295d3bc03331919e970cdd9eaa8191c134a355ba48d0da6c9229  build/prairie_tbc/final/final.def

``make signoff-steps`` (the steps of ``make signoff`` without emptying the build folder) of commit
8ef6c97 started at 19:31: the 1.0 sign-off beside ``make eco1``. The sign-off record had been emptied
because the power window moves ``power_mw``, so the run recorded the 1.0 figures.

.. code-block:: text

   SIGNOFF OPEN prairie_tbc-func (not signed off): 26 passed; open: equiv, rtl, routing; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  equiv        5 of 6 items passed, 442 s
         fail registers: 4897 of 5017 registers' next states differ from the synthesised netlist: u_core.u_clocking.rd_clk, ...
   OPEN  rtl          4 of 6 items passed, 1205 s
         fail registers: 4742 of 4891 registers' next states differ from the RTL: ...
         fail macros: 96 of 2272 macro inputs differ from the RTL: u_core.u_store.u_bank7.u_sram/A_ADDR[0], ...

Both are the fault above, seen now that ``scan_en`` is free, and stand in ``signoff/pending`` for the
frozen release 1.0. Every other figure of 1.0 equals clean-11's: setup +0.015 ns, hold +0.050 ns,
bench 17 of 17, gate-level 24 of 24, coverage 98.997% and 98.20%, mutants 93.3% and 90.0%, DRC, LVS
and antennas clean. Power over the acquisition window is 72.95 mW and the drop 0.47% and 0.48%
(record ir-acquisition-2).

Release 1.1
-----------

The ECO's route stage needed about 25 minutes a pass with the 1.0 sign-off beside it (pass 1 from
19:34 to 19:57, pass 2 to 20:24). The 1.1 results are below as far as the run reached them when the
session's work landed.
