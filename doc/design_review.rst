=========================
Prairie-TBC design review
=========================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below gives the failing case,
its severity, the fix now in *Prairie-TBC specification* and the test or run
that covers it, with its state in the closure run clean-7 (commit 624f13f, ``make signoff`` from an
empty build folder), whose sign-off ran the bench, the model-based checks and every physical check.
Bench runs are runs of the self-checking top-level testbench. Model tests run with
``python3 -m unittest model.test_model``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-1
     - serious
     - Unwrap modulo. With P = 1023.5 and an advance of 1030.8 cycles, t + A passes P twice and one subtraction leaves bin 4,111, after which t climbs without bound. With A = 0.002 and r = −0.003 at t = 0.0005, the unsigned sum wraps to 65535.9995 and bins land 129 late for good. Loading A mod P instead breaks the residual, whose phase step is the fraction of the true advance.
     - Separate phase step F (for the residual) and time step D below N (for the loop). u = D + M·r is folded into [0, N) ahead of the loop, so t + u needs one correction. N is at least M.
     - Model tests ``test_dr1_low_negative_residual_near_zero``, ``test_dr1_high_positive_residual``, ``test_dr1_advance_beyond_period``: pass. Bench ``test=unwrap`` on cases ``dr1_low``, ``dr1_high``, ``dr1_advance``: passes in clean-7's sign-off (17 of 17 bench items) and on its netlists (24 of 24 gate-level items).
   * - DR-2
     - serious
     - Pattern period not exact in 16.16. P = 511/66 (10GBASE-R reference, PRBS9) is 7.4e-6 cycles off. At 55 MS/s the error grows one bin every 13 µs, about six periods after 2^24 strobes, and nothing corrects it.
     - Time in units of 1/M reference cycle with integer M and integer period N, so the period is exact. D computed from the same interval as F.
     - Model test ``test_dr2_no_drift`` (2^20 strobes at M = 66, N = 511): passes. Bench ``test=unwrap`` on case ``m66``: passes.
   * - DR-3
     - serious
     - Scan groups as first listed held 1,330, 670, 670 and 1,010 flops, so two chains per group gave about 665, 505 and 335 flops against 5% balance. Δ = 1 ns typical is 1.56 ns at slow, so a g0 to g3 read-back needed 4.7 ns of hold padding.
     - Groups cut by flop count along the data flow, backward paths limited to Δ and 2Δ on quasi-static paths, cut redone from synthesized counts.
     - Floorplan and scan check: chains of 615 to 636 flops, 3.4% apart, every chain inside its group, in clean-7, and the shift simulation through every chain passes on its final netlist. Shift-mode hold in clean-7's sign-off: met at every corner, worst +0.050 ns at the fast corner.
   * - DR-4
     - serious
     - Store mode changes. Arm during acquisition starts the clear while strobe n's write is due on edge 2n+3, so a cleared word is overwritten with old data. MBIST or readout started during clear or acquisition toggles A_BIST_EN beside a write. Holding the FIFO through the 512-cycle clear drops about 245 strobes and corrupts the residual.
     - One store mode machine (idle, clear, acquire, readout, BIST). Requests accepted only in the right state, refusals visible in STATUS. Clear starts after the last write. The front pipeline never stalls and the store discards. One idle cycle on each side of A_BIST_EN changes.
     - Bench ``test=modes``: arm during acquisition, readout before done, MBIST during acquisition and during clear, each refused with records intact. Passes.
   * - DR-5
     - serious
     - Floorplan regions. The first outline (1,980 x 1,240 µm) left 215 µm for both strips, so the north strip needed about 95% local utilization while the spine and channels were mostly empty.
     - Outline about 1,900 x 1,330 µm with a 260 µm north strip, unwrap and bin mapping in the spine, 60 µm channels, and a planned local utilization per region.
     - CI floorplan check reports each region's utilization. Failed in run place-4 (north strip 70.1%, spine 56.1%, channel rows 96.4%), because the logic is 39,617 cells against the 22,200 planned. Superseded by DR-12.
   * - DR-6
     - medium
     - SRAM input hold. A_DIN and A_ADDR hold is 0.9 to 1.4 ns at the slow corner, so about 600 bank input nets miss hold by 0.5 to 1.3 ns, while the plan budgeted setup (which is negative) instead.
     - A_BM tied high, SRAM clock pins about 0.4 ns early within the skew limit, and about 1 ns of hold delay per bank input budgeted in the channels.
     - Sign-off hold in clean-7: met in both modes at every corner. The clock check on the extracted final database puts the bank pins 0.313 ns ahead of the mean group 0 register (clean-3: 0.084 ns, clean-4: 0.362 ns), with the read capture at +1.033 ns and skew over all sinks 0.489 ns. Every bank pin meets its slew limit at every corner in clean-7.
   * - DR-7
     - medium
     - ``rst_n`` released during the first byte of a 48-bit read frame leaves 40 to 47 bits, which the SPI slave can decode as a write of the host's don't-care bits.
     - SPI frame logic held in reset after ``rst_n`` until ``spi_cs_n`` has been seen high. Request toggles reset by ``rst_n`` only.
     - Bench ``test=regmap`` with the reset edge inside a frame, no register changes. Passes.
   * - DR-8
     - medium
     - Output pads. 10 pF exceeds every output pad's Liberty load limit (0.66, 2.1 and 2.6 pF), and a 4 mA pad would use 1.6 ns of the readout's 1.75 ns mismatch budget.
     - All outputs on ``sg13g2_IOPadOut16mA``, outside pins listed under ``[[timing.macro_pin]]`` with the board-load reason.
     - Readout port timing in clean-7: +0.197 ns at the slow corner. The electrical check passes at every corner in both modes.
   * - DR-9
     - medium
     - CORDIC precision. With 16-bit I'/Q' at integer scale, x is about 2,470 for a 1,500-count reference, so shifts of 12 and more give zero and iterations 12 to 15 only add their constants, and a 16-bit angle has no room for the constants past iteration 14.
     - I'/Q' 18-bit with 4 fraction bits, 20-bit CORDIC datapath, angle with 4 guard bits rounded to 16.
     - Model test ``test_dr9_angle_error`` at the 12 iterations in use: passes. Worst error 5.63 LSB at full scale and 10.2 LSB at a tenth of full scale, against derived bounds of 8.5 and 31.4 LSB.
   * - DR-10
     - serious
     - Phase step and time step rounded apart. At M = 66 and N = 511 with strobes 511.3 cycles apart, F rounds 19,660.8 to 19,661 and a D rounded on its own from the true advance is 1,297,613. The residuals average −0.2 LSB, so the mean increment is 13 LSBs short and t falls a bin (8,176 LSBs) behind the true time every 629 strobes with no slip. The plan only says that F and D come from the same interval.
     - D is computed by the host from the rounded F, D = M·(W·2^16 + F) mod Nf (1,297,626 here), so the mean increment equals the true advance and t differs from the true time by M·(e_n − e_0) only.
     - Model test ``test_dr10_steps_track_true_time`` (2^20 strobes at this interval against the true strobe time): passes, and shows the separately rounded D a bin behind by strobe 629.
   * - DR-11
     - serious
     - Arm that makes N smaller. An acquisition over N = 65,535 leaves t near 60,000 units, and the next arm loads N = 511 and D = 510 units. If the arm leaves t alone, t falls by about one unit a strobe and stays above the new period for about 59,500 strobes, so every accumulated strobe gets a clamped or wrapped bin. The plan shadows the settings at arm but keeps the unwrap tracking.
     - The first strobe to enter the I/Q correction after an accepted arm restarts the unwrap with t = 0. Strobes already past that point reach the store during the 512-cycle clear and are discarded.
     - Model test ``test_dr11_arm_with_smaller_period``: passes. Bench ``test=rearm`` (eight arms while strobes flow, each a further eighth of the strobe spacing later, every record checked): passes. Unit bench of ``tbc_unwrap`` with the load two and three cycles from a strobe: passes.
   * - DR-12
     - serious
     - Outline at RTL freeze. The synthesized logic is 39,617 cells, 0.70 mm² after scan and repair, against the plan's 22,200 cells and 0.53 mm². In the plan's 2,000 x 1,376 µm core the free area was 57% used, the fenced north strip 70%, the channel rows 96%, and global routing overflowed (run place-6): every vertical route must pass the bank block in the spine or a margin, and each 60 µm channel carries about 300 nets along its length.
     - Core 2,080 x 1,370 µm for 53% of the free area, channels of 100 µm, margins of 130 µm, die 2,880 x 2,170 µm. The placer spreads the logic over the whole core. Only the readout, beside the east pads, and each channel's own capture registers and bank drivers are fenced. Every region's rows are planned at 53% with 10 points allowed.
     - Floorplan check and the measurement script in clean-7: 53.0% of the free area at placement (61.2% on the final database after the tree, repair, hold padding and diodes), rows of the strips, spine and margins 54.8% to 58.2% full and the channels' rows 36.1%; the check passes. Global routing in clean-7: no overflow.

The review also worked these through and found them sound: the
read-modify-write schedule for the bin sequences A,A,A, A,B,A, A,idle,A,
A,B,B, all banks in turn and one bank with other words; the 40-bit sum and
48-bit moment widths; 57.5 MS/s against 55 MS/s with a 16-entry FIFO; the SPI
read handshake at 20 MHz; forward-path hold at every group boundary with two
delay cells; the Gray FIFO across either side's reset; the pad ring, die and
insertion estimates; and the IR estimate. The bench run ``test=workload``
(55 MS/s over all bins and banks with back-to-back hits, every record
against the model) and ``test=saturate`` (strobes faster than the store,
``cycles_per_strobe`` at most 2.0) cover the schedule and the throughput.
Both pass, and the saturate run measures 2.000 cycles per strobe.


Release 1.1
===========

The automatic moment snapshots of release 1.1 change the architecture late,
as an ECO on the release 1.0 database, and the plan for them was reviewed in
the same way before the patch was written. Each finding's state is that of
run scan-enable-2, the steps of ``make signoff`` of commit 7b18beb, whose
1.1 database holds the scan enable gate.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-13
     - serious
     - The plan said that every 1.0 test passes unchanged with AUTO_SNAPSHOT at 0. The register map run expects ID 0x54424301 and CONTROL to read 0 after 0xFFFF_FFFE is written, the modes run expects STATUS[31:8] at 0 after a manual snapshot, which now sets MOMENTS_READY, and the memory BIST simulation on the final netlist reads the ID first and stops with "not run".
     - The patch changes exactly three expectations of the bench (the ID, STATUS bit 8 after a snapshot, CONTROL bit 1 read back), and patches the copies of every script that reads the ID from a netlist: the memory BIST simulation, the smoke test and the register unit test.
     - The 12 bench runs of 1.0 with the patch's three changed expectations pass on the 1.1 RTL (sign-off bench, 17 of 17) and on its synthesized and final netlists (gatesim, 24 of 24) in run scan-enable-2. Memory BIST on the 1.1 final netlist reads ID 0x54424302 and passes for 8 banks.
   * - DR-14
     - serious
     - A snapshot triggered by the strobe that brings the count to the window. With a window of 64 written and AUTO_SNAPSHOT set one SPI frame later (about 115 strobes), the window is already full and stopped, so no strobe reaches it and no snapshot is taken. Lowering the window from 1,000 to 500 at a count of 600 stalls in the same way, with no flag.
     - The snapshot follows the state. It is taken in the first cycle with AUTO_SNAPSHOT at 1, the window above 0, the count at or above it and MOMENTS_READY at 0, decided one cycle ahead from the registers' next values. MOMENTS_READY is set in the snapshot's own cycle, so a window of 1 cannot overwrite an unread result.
     - Bench run ``test=moments`` (AUTO_SNAPSHOT set after the window filled, window lowered below the count, a window of 1 at full rate, the acknowledge held off for four reads, six windows at 55 MS/s with random acknowledges, each snapshot against the model's sums) passes in scan-enable-2's sign-off of the ECO. The moments and register unit testbenches cover each same-cycle pair cycle by cycle, and model test ``test_automatic_snapshots`` passes.
   * - DR-15
     - serious
     - Inserting the changed registers with their cones as new cells. A register whose next state changes (rd_data[0], [1] and [8] for the ID, CONTROL and STATUS read-back, the moments' accept) would either move under its 1.0 name or be removed under a new one, and the frozen placement check fails. A moved register also leaves its clock leaf and chain position, with the tree's skew already at 0.656 ns of 0.7 ns in the clock check.
     - A changed register keeps its cell, name and place, and only its D pin moves to the new cone. New cells are the four new registers, the copies of read_address that the decode reads, the patch gates, tap buffers, repair buffers and hold delay cells. The new snapshot enable gate drives the net of the 1.0 enable tree's first buffer, which the snapshot register drove alone, so that buffer is dead and is removed, the frozen table's one exception.
     - Frozen check of scan-enable-2: ports, pins, pin order, outline and placement unchanged but the listed dead buffer, 0 cells moved, 1 removed, 440 added. Clock check on the 1.1 final database: insertion 2.978 ns, skew 0.493 ns. Chains 615 to 637 flops (3.5%). Equivalence and the RTL match pass with ``scan_en`` free (the RTL match with 91 of 17,512 compare points on 20,000 random cycles, not on proof), and setup and hold are met in both modes. Open in the same run: the nets-rerouted goal (858 against 234; 690 in trial eco1-15), listed in ``signoff/pending``.
