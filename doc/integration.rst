=======================
Prairie-TBC integration
=======================

Prairie-TBC is a flat chip in IHP SG13G2 on a die of 2,880 x 2,170 µm. It
has 76 pads, of which 60 carry signals. Inputs use ``sg13g2_IOPadIn`` and
every output, ``rd_clk`` included, uses ``sg13g2_IOPadOut16mA``, which is
always driven. The functions of the pins, the register map and the outcomes
that a test can check are given in *Prairie-TBC interface*, and the design
behind them in *Prairie-TBC specification*. Each figure taken from a run
names that run, and the figures that the next run may change are collected
under Sign-off state at the end.

Supplies and pads
=================

The core runs from VDD at 1.2 V and the pad ring from IOVDD. The sign-off
times the chip at three corners: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, −40 C), with the pad cells characterized at an IOVDD
of 3.0, 3.3 and 3.6 V in the same order.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 10 18 58

   * - net
     - pads
     - nominal
     - feeds
   * - VDD
     - 5
     - 1.2 V
     - core ring, core grid and the eight SRAM banks
   * - VSS
     - 5
     - 0 V
     - as VDD
   * - IOVDD
     - 3
     - 3.3 V
     - pad ring only
   * - IOVSS
     - 3
     - 0 V
     - pad ring only

The core supply pads feed a core ring on TopMetal1 and TopMetal2. The pad
ring joins that ring only through TopMetal2 straps on the east and west
sides, so each core supply pad feeds the grid at the strap nearest to it
along the ring, and the north pair feeds it at both ends. The power of each
workload and the IR drop that it gives are listed under Sign-off state.

The pads are placed in the order below. Positions are the centres of the
bond pads, in µm from the lower left corner of the die, as placed in the
final database of run clean-5. The pin of each port is a 70 x 70 µm
TopMetal2 shape over its bond pad.

.. list-table:: Pad ring
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pads in order
     - bond pad centres
   * - north (26)
     - left to right: ``strobe_i[11]`` to ``strobe_i[0]``, VDD, VSS, ``strobe_q[11]`` to ``strobe_q[0]``
     - y = 2,065, x = 365 to 2,490 at an 85 µm pitch
   * - west (18)
     - bottom to top: ``strobe_sample[0]`` to ``strobe_sample[6]``, VDD, VSS, ``strobe_sample[7]`` to ``strobe_sample[13]``, ``strobe_valid``, ``strobe_clk``
     - x = 105, y = 364 to 1,792 at an 84 µm pitch
   * - south (16)
     - left to right: ``clk``, VDD, VSS, ``rst_n``, ``arm``, ``done``, ``test_mode``, ``scan_en``, IOVDD, IOVSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS
     - y = 105, x = 416 to 2,456 at a 136 µm pitch
   * - east (16)
     - bottom to top: IOVDD, IOVSS, VDD, ``rd_data[0]`` to ``rd_data[3]``, ``rd_clk``, ``rd_valid``, ``rd_data[4]`` to ``rd_data[7]``, VSS, IOVDD, IOVSS
     - x = 2,775, y = 374 to 1,784 at a 94 µm pitch

The ``clk`` pad stands next to the southwest corner, beside the board's
synthesizer. ``rd_clk`` sits in the middle of the readout data pads, so that
its pad and its path to the core match theirs.

Clocks
======

.. list-table:: Clocks at the board
   :header-rows: 1
   :widths: 12 6 16 20 46

   * - pin
     - dir
     - clock in the constraints
     - frequency
     - use
   * - ``clk``
     - in
     - ``clk_core``, ``clk_shift`` in shift
     - 115 MHz (8.696 ns), 25 MHz (40 ns) in shift
     - Core clock. In test mode it is the shift and capture clock.
   * - ``strobe_clk``
     - in
     - ``clk_strobe``
     - at most 55 MHz (18.182 ns)
     - Forwarded by the front end with the strobe bus, asynchronous to ``clk``. It must run for at least one rising edge after the last strobe.
   * - ``spi_sck``
     - in
     - ``clk_spi``
     - at most 20 MHz (50 ns)
     - SPI mode 0. High and low for at least 20 ns each, and low while ``spi_cs_n`` changes.
   * - ``rd_clk``
     - out
     - ``clk_rd``
     - 57.5 MHz (17.392 ns)
     - ``clk`` divided by two, free-running. Forwarded with the readout port.

``clk_rd`` is declared on the ``rd_clk`` port as ``clk_core`` divided by two.
The readout port registers run on the inverted divider output, declared as
``clk_rd_port`` at the port clock mux, so ``rd_valid`` and ``rd_data`` change
after ``rd_clk`` falling edges, half a readout period before the rising edge
at which the receiver samples them. ``rd_clk`` leaves the core through a test
multiplexer of the same kind as each data pin, so that clock and data pass
matching cells. It is low while the core is in reset and toggles from at most
three ``clk`` cycles after ``rst_n`` rises.

In test mode ``strobe_clk`` and ``spi_sck`` are not used. The strobe domain
then runs on the group 3 shift clock, the SPI domain on the group 2 clock
and the readout port registers on the group 0 clock, and ``rd_clk`` is held
at 0 (see Scan test).

Pin timing
==========

The values below are those of the functional and shift constraints. Delays
are in ns at the pins, against the named clock at its pin. In both modes
the inputs are driven by an ``sg13g2_buf_4`` and the outputs carry 10 pF.
Each clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and cell
and net delays are derated by 5% each way for on-chip variation. The 10 pF
load lies above the 2.1 pF limit in the Liberty of the output pad, whose delay
tables reach 15 pF, so the sign-off holds the output pads to the tables'
range and does not judge their slew. A board load above 10 pF is outside
what was timed.

Functional mode
---------------

Case analysis holds ``test_mode`` and ``scan_en`` at 0.

.. list-table:: Functional pin timing
   :header-rows: 1
   :widths: 28 14 20 38

   * - pins
     - clock
     - delay
     - meaning at the pins
   * - ``strobe_valid``, ``strobe_sample[13:0]``, ``strobe_i[11:0]``, ``strobe_q[11:0]``
     - ``clk_strobe``
     - input 7.5 max, 7.5 min
     - Launched on a ``strobe_clk`` rising edge and arriving 7.5 ns later. Sampled on the next rising edge, so set up 10.68 ns before it and held 7.5 ns after it.
   * - ``rd_valid``, ``rd_data[7:0]``
     - ``clk_rd``
     - output 6.7 max, 0.0 min
     - Valid into 10 pF at least 6.7 ns before the ``rd_clk`` rising edge and until that edge.
   * - ``spi_mosi``, ``spi_cs_n``
     - ``clk_spi``
     - input 25.0 max, 25.0 min
     - Changed by the host 25 ns after a ``spi_sck`` rising edge, so set up 25 ns before and held 25 ns after the next one.
   * - ``spi_miso``
     - ``clk_spi``
     - output 25.0 max, 0.0 min
     - Changes after a rising edge and is valid into 10 pF at least 25 ns before the next one.
   * - ``rst_n``
     - none
     - see exceptions
     - Asynchronous, active low.
   * - ``arm``
     - none
     - see exceptions
     - Asynchronous. Low and then high for at least two ``clk`` periods (17.4 ns) each.
   * - ``done``
     - none
     - see exceptions
     - Changes after a ``clk`` rising edge, treated as asynchronous by the host.
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - Static.

.. list-table:: Functional exceptions
   :header-rows: 1
   :widths: 26 30 44

   * - from or to
     - exception
     - reason
   * - from ``rst_n``
     - max delay 8.0, clock latency ignored, no hold check
     - Asserted asynchronously and released through a synchronizer in each domain, so only its distribution to the synchronizers and reset pins is bounded.
   * - from ``arm``
     - max delay 8.0, clock latency ignored, no hold check
     - An asynchronous pin taken through a two-flop synchronizer in the core domain.
   * - to ``done``
     - max delay 8.0, clock latency ignored, no hold check
     - A level flag that the host samples at its own pace.
   * - from ``strobe_sample[13:0]`` to ``clk_core``
     - max delay 20.0, clock latency ignored
     - ``strobe_sample[7:0]`` also feed the first flop of each scan chain, which takes its scan input only in shift. The bound covers the 7.5 ns board delay and the route from the west pads to the chain heads.
   * - from ``spi_cs_n`` to ``clk_core``
     - max delay 33.0, clock latency ignored
     - ``spi_cs_n`` also reaches the core's frame enable synchronizer. Its arrival already holds the 25 ns board delay after SCK, so the core period is added on top of it.
   * - ``clk_strobe`` to ``clk_core``
     - max delay 8.0, clock latency ignored, no hold check
     - Gray pointers through synchronizers and FIFO words qualified by them. The bound keeps the pointer bits within one core period of each other.
   * - ``clk_core`` to ``clk_strobe``
     - max delay 8.0, clock latency ignored, no hold check
     - The read pointer back to the write side, and the acquisition reset.
   * - ``clk_spi`` to ``clk_core``
     - max delay 16.0, clock latency ignored, no hold check
     - Write and read request toggles through synchronizers, with address and data held. The held words are used two core cycles after their toggle is synchronized.
   * - ``clk_core`` to ``clk_spi``
     - max delay 8.0, clock latency ignored, no hold check
     - The acknowledge toggle, the held read word and the frame enable.

Shift mode
----------

Case analysis holds ``test_mode`` and ``scan_en`` at 1. ``clk_shift`` is
declared on ``clk`` with a 40 ns period, and ``clk_shift_g0`` to
``clk_shift_g3`` are generated from it at the four group clock muxes, so that
the port registers of each group are timed on its delayed clock. Scan-in
and scan-out are timed against ``clk_shift`` at the ``clk`` pin. No clock is
declared on ``strobe_clk`` or ``spi_sck`` in this mode.

.. list-table:: Shift pin timing
   :header-rows: 1
   :widths: 28 14 20 38

   * - pins
     - clock
     - delay
     - meaning at the pins
   * - ``strobe_sample[13:0]``
     - ``clk_shift``
     - input 10.0 max, 0.0 min
     - Scan-in on bits 7:0. The tester changes it between 0 and 10 ns after a ``clk`` rising edge, and the chip shifts it in on the next rising edge.
   * - ``rd_data[7:0]``
     - ``clk_shift``
     - output 10.0 max, 0.0 min
     - Scan-out, valid into 10 pF from 10 ns before a ``clk`` rising edge until that edge.
   * - ``rst_n``
     - none
     - see exceptions
     - Held high while shifting.
   * - ``arm``, ``strobe_valid``, ``strobe_i[11:0]``, ``strobe_q[11:0]``, ``spi_mosi``, ``spi_cs_n``
     - none
     - see exceptions
     - Not sampled while shifting.
   * - ``done``, ``spi_miso``, ``rd_clk``, ``rd_valid``
     - none
     - see exceptions
     - Not strobed while shifting.

.. list-table:: Shift exceptions
   :header-rows: 1
   :widths: 26 30 44

   * - from or to
     - exception
     - reason
   * - from ``rst_n``
     - max delay 20.0, clock latency ignored, no hold check
     - In test mode ``rst_n`` drives every reset pin directly and has no hold relation to the shift clock.
   * - from ``arm``, ``strobe_valid``, ``strobe_i[11:0]``, ``strobe_q[11:0]``, ``spi_mosi``, ``spi_cs_n``
     - max delay 20.0, clock latency ignored, no hold check
     - These pins still reach D pins whose arcs the scan enable does not condition, but no flop takes D while shifting, so they are bounded to half a shift period.
   * - to ``done``, ``spi_miso``, ``rd_clk``, ``rd_valid``
     - max delay 20.0, clock latency ignored, no hold check
     - They carry chain or divider state that the tester does not strobe during shift.

Reset
=====

``rst_n`` is asserted asynchronously and resets every domain. While it is
low, strobes and SPI frames are ignored, ``spi_miso`` is 0, and ``rd_clk``,
``rd_valid``, ``rd_data`` and ``done`` are low. Registers, shadows, counters
and flags take their reset values and the state is idle with DONE 0. The
banks keep their contents but cannot be read out.

Each free-running domain (``clk_core`` and ``clk_strobe``) leaves reset
through its own two-flop synchronizer, so ``clk`` and ``strobe_clk`` must run
for their domains to leave reset. The SPI domain has no synchronizer. Its
frame logic is held in reset while ``spi_cs_n`` is high or ``rst_n`` is low,
and also until the core sets a frame enable, which it does once it has seen
``spi_cs_n`` high after the reset. A reset released in the middle of a frame
therefore cannot turn the rest of that frame into a write. After ``rst_n``
rises:

#. ``rd_clk`` toggles from at most three ``clk`` cycles on.
#. ``arm`` must stay low for at least 40 ns. A pin held high through the
   reset does not arm, because a rising edge is seen only after ``arm`` has
   been sampled low.
#. ``spi_cs_n`` must stay high until at least 100 ns after ``rst_n`` rises.
   The first frame that starts after that is decoded. A frame in progress when
   ``rst_n`` rises is ignored to its end, and one that starts sooner may be
   ignored.
#. A strobe sampled on the first or second ``strobe_clk`` rising edge is
   ignored, and one on the third or later is accepted. The first accepted
   strobe restarts the unwrap.

A register write takes effect at most five ``clk`` cycles (43.5 ns) after
edge 40 of its frame.

CONTROL.SOFT_RESET (address 0x02, bit 0) resets the acquisition path alone:
the FIFO on both sides, the I/Q correction and unwrap with their shadows, the
moments with their snapshot registers, the CORDIC and the store input stage.
It joins ``rst_n`` ahead of the acquisition reset synchronizers. Registers,
counters and flags are kept, and a readout or MBIST in progress continues. An
arm is refused while the bit is 1. After the bit is written back to 0, a
strobe on the first or second ``strobe_clk`` rising edge is ignored and one
on the third or later is accepted and restarts the unwrap. An arm in the
first ``clk`` cycle after the change is accepted if the store is idle. The
outcome of each reset in mid-traffic is given in *Prairie-TBC interface*,
Resets.

Memory BIST
===========

The MBIST runs March C- (ten operations per word) with a solid and a
checkerboard background on the eight banks in parallel, through their BIST
ports. The test itself takes 2 x 10 x 512 = 10,240 core cycles, and
MBIST_RESULT.DONE is set at most 10,251 cycles (89 µs at 115 MHz) after edge
40 of the COMMAND write frame. It runs in functional mode, with ``test_mode``
low, because test mode holds the bank enables low.

.. list-table:: MBIST registers
   :header-rows: 1
   :widths: 10 24 8 58

   * - addr
     - name
     - access
     - fields
   * - 0x01
     - COMMAND
     - WO
     - [2] MBIST, write 1 to start
   * - 0x03
     - STATUS
     - RO
     - [2:0] STATE (4 while the MBIST runs), [3] DONE, [4] REFUSED
   * - 0x30
     - MBIST_RESULT
     - RO
     - [0] DONE, [1] PASS, [15:8] BANK_FAIL (bit k for bank k)
   * - 0x31 to 0x38
     - MBIST_FAIL_ADDR0 to 7
     - RO
     - [8:0] first failing word of bank 0 to 7, 0 for a bank that passed

The test is started by a write frame to COMMAND with data 0x0000_0004. It is
accepted in idle, whatever DONE holds and also with CONTROL.SOFT_RESET at 1.
In clear, acquire, readout or BIST it is refused, which sets STATUS.REFUSED
and changes nothing else. An accepted MBIST clears MBIST_RESULT and the eight
MBIST_FAIL_ADDR registers, sets STATUS.DONE to 0 because the test overwrites
the banks, and runs with STATUS.STATE at 4. It returns to idle with
MBIST_RESULT.DONE set, after which the host reads PASS, BANK_FAIL and the
failing addresses in read frames.

A failure at word 0 also reads 0 in MBIST_FAIL_ADDRk, so BANK_FAIL bit k
decides whether bank k failed. Word w of bank k holds bin 8w + k. After an
MBIST the banks hold test data and DONE is 0, so READOUT is refused until the
next acquisition.

Scan test
=========

Every flop is a scan flop, and every clock gate is an ``sg13g2_slgcp_1``. In
release 1.1 the scan enables of the flops and the test enables of the clock
gates take ``test_mode`` and ``scan_en`` through one AND gate ahead of the
enable's buffer tree, so ``scan_en`` is ignored while ``test_mode`` is low.
The release 1.0 netlist drives that tree from ``scan_en`` alone, so with
``test_mode`` low and ``scan_en`` high every 1.0 flop loads its scan input,
and a 1.0 chip must hold ``scan_en`` low in functional use and during the
memory BIST. The chip has eight chains in four groups, g0
to g3. Chain k takes ``strobe_sample[k]`` as scan-in and drives
``rd_data[k]`` as scan-out, and chains 2g and 2g+1 form group g. Chains never
cross groups, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer.

Shift is selected by ``test_mode`` and ``scan_en`` both high and is clocked
through the ``clk`` pad at 25 MHz. The clock of group g is the root delayed
by g·Δ, where Δ is two ``sg13g2_dlygate4sd3_1`` cells, so that the shift
current of about 1,250 flops a group is spread over 3Δ. The bank clock pins
and the bank capture registers take ``clk_shift`` from the trunk ahead of the
group 0 mux. With ``scan_en`` low (capture) and in functional mode the group
muxes select the undelayed root.

.. list-table:: Scan groups
   :header-rows: 1
   :widths: 8 10 10 26 46

   * - group
     - chains
     - delay
     - typical, slow, fast (ns)
     - contents
   * - g0
     - 0, 1
     - 0
     - 0, 0, 0
     - bin scaling output, store with its input stage, MBIST, readout, ``rd_clk`` divider
   * - g1
     - 2, 3
     - Δ
     - 1.0, 1.55, 0.7
     - moments, unwrap from the step through the time loop to the partial products of the bin scaling
   * - g2
     - 4, 5
     - 2Δ
     - 2.0, 3.1, 1.4
     - SPI and registers, CORDIC tail, unwrap residual and slip check
   * - g3
     - 6, 7
     - 3Δ
     - 3.0, 4.65, 2.1
     - strobe capture, FIFO, I/Q correction, reset synchronizers, CORDIC head

The lengths below are those of the final netlist of run clean-5, where the
shift simulation passed through all eight chains. The longest chain is 3.4%
longer than the shortest, against a limit of 5%. A load of the longest chain
takes 636 shifts, 25.4 µs at 25 MHz.

.. list-table:: Scan chains (run clean-5)
   :header-rows: 1
   :widths: 10 10 28 24 28

   * - chain
     - group
     - scan-in
     - scan-out
     - length (flops)
   * - 0
     - g0
     - ``strobe_sample[0]``
     - ``rd_data[0]``
     - 615
   * - 1
     - g0
     - ``strobe_sample[1]``
     - ``rd_data[1]``
     - 615
   * - 2
     - g1
     - ``strobe_sample[2]``
     - ``rd_data[2]``
     - 635
   * - 3
     - g1
     - ``strobe_sample[3]``
     - ``rd_data[3]``
     - 636
   * - 4
     - g2
     - ``strobe_sample[4]``
     - ``rd_data[4]``
     - 628
   * - 5
     - g2
     - ``strobe_sample[5]``
     - ``rd_data[5]``
     - 628
   * - 6
     - g3
     - ``strobe_sample[6]``
     - ``rd_data[6]``
     - 630
   * - 7
     - g3
     - ``strobe_sample[7]``
     - ``rd_data[7]``
     - 630

With ``test_mode`` high the functional behaviour at the pins is undefined,
and the chip changes as follows:

* the strobe domain runs on the g3 clock, the SPI domain on the g2 clock and
  the readout port registers on the g0 clock, so ``strobe_clk`` and
  ``spi_sck`` are not used,
* asynchronous resets come straight from ``rst_n``, without the
  synchronizers and the soft reset, so raising ``test_mode`` while ``rst_n``
  is high resets nothing,
* A_MEN and A_BIST_MEN are held low, so no bank is accessed,
* ``rd_data[7:0]`` carry the chain outputs and ``rd_clk`` is held at 0.

A test session runs as follows:

#. Hold ``rst_n`` high and raise ``test_mode``, which stays high for the
   whole session.
#. Raise ``scan_en`` and shift at 25 MHz on ``clk`` for the length of the
   longest chain, with scan-in on ``strobe_sample[7:0]`` and scan-out on
   ``rd_data[7:0]`` timed as in Pin timing.
#. Lower ``scan_en`` for capture on ``clk``.
#. Raise ``scan_en`` again to unload the result while the next pattern is
   loaded.
#. After the session hold ``test_mode`` low and apply ``rst_n`` before
   functional use.

With ``clk`` stopped no register changes. Only the functional and shift
modes are constrained, so no capture clock rate is signed off. Both
constraint sets hold ``test_mode`` and ``scan_en`` constant, so their changes
are not timed against ``clk``. Logic equivalence is checked with ``test_mode``
at 0 and ``scan_en`` free, and the testbench run ``scan_enable`` repeats a
register write and read-back and one acquisition on the final netlist with
``test_mode`` low and ``scan_en`` high. The chains themselves are checked by
the shift simulation on the final netlist.

Release 1.1
===========

Release 1.1 adds automatic moment snapshots as an ECO on the release 1.0
database. Pads, pins, pin order, the outline and the placement of every 1.0
cell are unchanged, so the LEF abstract, pin list and board design of 1.0
hold for 1.1. The hand-off views of 1.1 are written by ``make eco1-handoff``
into ``build/handoff-1.1/``, and those of 1.0 by ``make handoff`` into
``build/handoff/``.

.. list-table:: Register changes of release 1.1
   :header-rows: 1
   :widths: 18 20 12 10 40

   * - register
     - field
     - access
     - reset
     - meaning
   * - ID (0x00)
     - [31:0]
     - RO
     - 0x54424302
     - identifier, revision 2 (1.0 reads 0x54424301)
   * - COMMAND (0x01)
     - [5] MOMENTS_ACK
     - WO
     -
     - writing 1 clears MOMENTS_READY
   * - CONTROL (0x02)
     - [1] AUTO_SNAPSHOT
     - RW, not shadowed
     - 0
     - take a snapshot when the window is full
   * - STATUS (0x03)
     - [8] MOMENTS_READY
     - RO, sticky
     - 0
     - a snapshot has been taken and not yet acknowledged

Software should read the ID first. A host that writes AUTO_SNAPSHOT polls
STATUS until MOMENTS_READY is 1, reads MOMENT_COUNT and SUM_*, and then
writes MOMENTS_ACK. The next window is taken as soon as it is full, which
can be in the cycle after the acknowledge, so MOMENTS_READY may read 1
again at once. A host that leaves AUTO_SNAPSHOT at 0 sees 1.0's moments,
with MOMENTS_READY set by each manual snapshot. The scan chains keep their
scan-in and scan-out pins, and their lengths change as the chain
description of 1.1 gives them: 615 to 637 flops, 3.5% apart (runs clean-9 to clean-11 and scan-enable-2). Memory BIST and its SPI
sequence are unchanged.

Sign-off state
==============

The chip is not signed off. Release 1.0 is commit 624f13f and its run
clean-7, ``make signoff`` on a clean clone, which ended with SIGNOFF OPEN:
28 checks passed, setup and hold in both modes at every corner, slew, clock
slew, DRC and LVS among them, with the routing check open on a fault of the
sign-off command. ``signoff run --release`` on that result failed on the same
routing row alone. The figures below were given by clean-5 (commit b46420e)
and again by clean-7 wherever its records give them, but for the acquisition
power, which runs scan-enable-1 and scan-enable-2 took over the strobes of the workload alone.
The 1.0 netlist does not ignore ``scan_en`` while ``test_mode`` is low, so
its equivalence and RTL match fail once ``scan_en`` is left free (run
scan-enable-1), and a 1.0 chip must hold ``scan_en`` low in functional use.

Release 1.1 is not signed off. In run scan-enable-2, the steps of
``make signoff`` on the build folder of run scan-enable-1, the ECO's
sign-off ended with SIGNOFF OPEN: 28 checks passed, the frozen check with
no 1.0 cell moved and one dead 1.0 buffer removed as its listed exception,
equivalence and the RTL match with ``scan_en`` free, the bench on RTL and
netlists, design rules, setup and hold in both modes, DRC, LVS and both IR
cases among them. It misses its goal on rerouted nets (858 against 234) and
keeps the routing row that 1.0 has, as *Prairie-TBC specification*
(Release 1.1) and ``signoff/pending`` give them. The 1.1 netlist ignores
``scan_en`` while ``test_mode`` is low.

Run filler-1 rebuilt both releases from an empty build folder with the
present fill and gave the same verdicts and figures, with the DRC of both
GDS files passed on the kit's main, extra and density rules.

Some figures are estimates because they rest on a typical-only model or on
the bank's abstract view. The kit's extraction rules are nominal only, and
the slow and fast corners scale their capacitance by 1.12 and 0.88, so every
slow and fast figure of timing, slew and capacitance is an estimate on the
wire side. Cells, pads and banks are timed with their slow, typical and fast
Liberty views, and only the fast view of the bank differs in temperature
(−55 C against −40 C for the cells). Power is computed at the typical corner
alone, with switching activity from a simulation without cell delays, so
glitch power is left out. The IR drop analysis is static and uses that
power. It takes the supplies as ideal at six strap points, connects the banks
through their LEF abstract, leaves out the current of the pads themselves and
does not analyse IOVDD and IOVSS. DRC and LVS treat the banks and the pad
cells of the kit as black boxes that are not checked inside, and detailed
routing and the antenna check see the banks through their LEF abstract.

.. list-table:: Passed checks whose figures are estimates
   :header-rows: 1
   :widths: 24 42 12 22

   * - check
     - figure
     - run
     - rests on
   * - power
     - acquisition workload (55 MS/s over all banks, over the 218.17 µs from its first to its last strobe) 72.95 mW in 1.0 and 73.10 mW in 1.1, shift workload (every chain shifting alternating bits at 25 MHz) 56.0 mW in 1.0 and 55.8 mW in 1.1
     - scan-enable-2, clean-5
     - typical corner only
   * - static IR drop, limit 1.6%
     - 1.0: acquisition 0.47% VDD, 0.48% VSS (5.59 and 5.72 mV), shift 0.21% VDD, 0.20% VSS. 1.1: acquisition 0.47% VDD, 0.48% VSS (5.59 and 5.73 mV), shift 0.23% VDD, 0.20% VSS
     - scan-enable-2, clean-5
     - typical power, bank LEF abstract
   * - setup and hold, both modes
     - 1.0: setup +0.015 ns (functional, slow), hold +0.050 ns (shift, fast) and +0.066 ns (functional, fast). 1.1: setup +0.036 ns, hold +0.050 ns and +0.066 ns
     - clean-5, scan-enable-2
     - scaled nominal extraction
   * - readout port, 6.7 ns into 10 pF
     - +0.197 ns at the slow corner in 1.0, +0.201 ns in 1.1
     - clean-5, scan-enable-2
     - scaled nominal extraction
   * - detailed routing, antennas
     - no violation
     - clean-7
     - bank LEF abstract
   * - DRC
     - no marker with the kit's main, extra and density rules in either release, Pad.fR markers where the bond pads meet their I/O cells not counted
     - filler-1
     - banks and pad cells as black boxes
   * - LVS
     - 24 of 24 items
     - clean-7
     - banks and pad cells as black boxes

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - item
     - figure
     - run
     - estimate
   * - signal layers
     - the sign-off counts the pins of the ports on TopMetal2 over the bond pads as 60 nets above Metal5, while the routed database has 0 µm of wire on TopMetal1 and TopMetal2, so this miss is held as a fault of the sign-off tool
     - clean-5
     - no
   * - bin count saturation
     - needs 2^24 hits and is tested by the store's unit testbench only
     - none
     - no
