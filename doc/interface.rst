======================
Prairie-TBC interface
======================

This document gives what is seen at the pins and registers of Prairie-TBC,
fully enough to verify the chip from. The design behind it and the number
formats of the datapath are in *Prairie-TBC specification*.

In normal operation the host writes the datapath settings over SPI, then
arms the chip by the ``arm`` pin or COMMAND.ARM. The chip clears its store,
accumulates STROBE_TARGET strobes from the strobe port and raises ``done``.
The host then writes COMMAND.READOUT and receives 4,096 records of eight
bytes on the readout port. Strobes may flow at all times. The front pipeline
tracks the reference on every strobe, and only strobes that reach the store
while it is acquiring are accumulated.

Pins
====

Times are at the pins. ``clk`` rising edges are the core clock edges used in
the rest of this document.

.. list-table::
   :header-rows: 1
   :widths: 16 6 22 56

   * - pin
     - dir
     - clock
     - function and timing
   * - ``clk``
     - in
     - 
     - Core clock, 115 MHz (8.696 ns). In test mode it is the shift clock, 25 MHz (40 ns).
   * - ``rst_n``
     - in
     - asynchronous
     - Chip reset, active low. Asserted asynchronously. Each clock domain leaves reset through its own two-flop synchronizer (see Resets).
   * - ``arm``
     - in
     - asynchronous
     - A rising edge is one arm request. It must stay low and then high for at least two ``clk`` periods (17.4 ns) each, and the request reaches the mode machine three to four ``clk`` cycles after the edge. An accepted arm sets ``done`` to 0 three to five ``clk`` cycles after the edge.
   * - ``done``
     - out
     - ``clk``
     - STATUS.DONE, changing after a ``clk`` rising edge. The host treats it as asynchronous.
   * - ``test_mode``
     - in
     - static
     - Test mode when high. It is held during a whole test session.
   * - ``scan_en``
     - in
     - static in functional mode
     - Shift when ``test_mode`` and ``scan_en`` are both high. Ignored when ``test_mode`` is low, in release 1.1. The release 1.0 netlist does not ignore it: with ``test_mode`` low and ``scan_en`` high its flops load their scan inputs, so a 1.0 chip needs ``scan_en`` low in functional use.
   * - ``spi_sck``
     - in
     - 
     - SPI clock, at most 20 MHz, high and low for at least 20 ns each, low while ``spi_cs_n`` changes.
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - Frame select, active low. Falls at least 25 ns before rising edge 1, rises at least 25 ns after the last rising edge, and stays high for at least 100 ns between frames.
   * - ``spi_mosi``
     - in
     - ``spi_sck`` rising
     - Data in, MSB first. The host changes it 25 ns after a rising edge (on the falling edge at 20 MHz), so it is set up 25 ns before and held 25 ns after each rising edge.
   * - ``spi_miso``
     - out
     - ``spi_sck`` rising
     - Data out. It changes after a rising edge and is valid at the pin, into 10 pF, at least 25 ns before the next rising edge, at which the host samples it. It is 0 outside the data bits of a read frame.
   * - ``strobe_clk``
     - in
     - 
     - Forwarded strobe clock, at most 55 MHz (18.182 ns), asynchronous to ``clk``. It runs for at least one rising edge after the last strobe.
   * - ``strobe_valid``
     - in
     - ``strobe_clk`` rising
     - One strobe for each rising edge at which it is high. The front end launches it and the data on a rising edge and they arrive 7.5 ns later. The chip samples them on the next rising edge, so they are set up 10.68 ns before and held 7.5 ns after it.
   * - ``strobe_sample[13:0]``
     - in
     - ``strobe_clk`` rising
     - Signal sample, signed, timed as ``strobe_valid``. Bits 7:0 are the scan inputs of chains 0 to 7 in test mode.
   * - ``strobe_i[11:0]``, ``strobe_q[11:0]``
     - in
     - ``strobe_clk`` rising
     - I and Q of the reference clock, signed, timed as ``strobe_valid``.
   * - ``rd_clk``
     - out
     - ``clk``/2
     - Forwarded readout clock, 57.5 MHz (17.392 ns), free-running. Low while the core is in reset, and toggling from at most three ``clk`` cycles after ``rst_n`` rises.
   * - ``rd_valid``
     - out
     - ``rd_clk``
     - Byte valid. Changes only after ``rd_clk`` falling edges and is valid at the pin, into 10 pF, at least 6.7 ns before the next ``rd_clk`` rising edge and until that edge.
   * - ``rd_data[7:0]``
     - out
     - ``rd_clk``
     - Record byte, timed as ``rd_valid``, and 0 while ``rd_valid`` is low. In test mode these are the scan outputs of chains 0 to 7.

All outputs are ``sg13g2_IOPadOut16mA`` pads, which are always driven.

Strobe port
===========

Each strobe enters a 16-entry FIFO. The FIFO is emptied at most once every
two core cycles (57.5 MS/s), so it never fills at or below the 55 MS/s
ceiling, and strobes leave it in order. A strobe is written into the FIFO on
the ``strobe_clk`` rising edge after the one that sampled it. It leaves the
FIFO into the I/Q correction on the third ``clk`` rising edge after that
write, or on the fourth when a synchronizer misses it, and later only while
earlier strobes wait. A strobe that finds the FIFO full is dropped.
FIFO_DROPPED counts it (saturating at 0xFFFF) and STATUS.FIFO_OVERFLOW is
set. The strobes already in the FIFO are unaffected. A dropped strobe removes
one interval from the sequence that the unwrap sees, so the next residual is
off by a whole nominal step and the time is wrong from there on, often with a
slip. An acquisition with FIFO_OVERFLOW set is therefore invalid.

SPI port
========

The SPI port is a mode 0 slave (SCK idles low, MOSI sampled and MISO
launched on rising edges), MSB first. The rising edges of ``spi_sck`` are
numbered from 1 after ``spi_cs_n`` falls. The first byte holds the direction
in bit 7 (1 read, 0 write) and the register address in bits 6:0.

.. list-table:: Write frame
   :header-rows: 1
   :widths: 20 80

   * - rising edge
     - MOSI
   * - 1
     - 0 (write)
   * - 2 to 8
     - address bits 6 to 0
   * - 9 to 40
     - data bit 40 − e at edge e (bit 31 at edge 9, bit 0 at edge 40)

The write is issued on edge 40. The register holds the new value at most five
``clk`` cycles (43.5 ns) after edge 40, so any later frame sees it. Edges
after 40 are ignored. A write frame that ends before edge 40 issues nothing.
MISO is 0 during a write frame.

.. list-table:: Read frame
   :header-rows: 1
   :widths: 20 40 40

   * - rising edge
     - MOSI
     - MISO sampled by the host
   * - 1
     - 1 (read)
     - 0
   * - 2 to 8
     - address bits 6 to 0
     - 0
   * - 9 to 16
     - ignored
     - 0
   * - 17 to 48
     - ignored
     - data bit 48 − e at edge e (bit 31 at edge 17, bit 0 at edge 48)

MISO carries data bit 31 after edge 16 and bit 0 after edge 47, and returns
to 0 after edge 48. The word returned is the register's content at one
``clk`` rising edge between edges 8 and 16, taken in one cycle, so a
multi-bit counter is never torn. If the core has not answered by edge 16
(the core is in reset), the data bits read as 0. No register has a read side
effect, so a read frame that ends early changes nothing, and edges after 48
are ignored with MISO at 0.

Register map
============

Registers are 32 bits. Bits not listed read 0 and ignore writes. Writes to RO
registers and to unlisted addresses are ignored, and unlisted addresses read
0. Signed fields are two's complement within their width. Counters saturate
at their largest value and then hold it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x54424301
     - [31:0] identifier. Release 1.1 reads 0x54424302.
   * - 0x01
     - COMMAND
     - WO
     - 
     - [0] ARM, [1] READOUT, [2] MBIST, [3] SNAPSHOT, [4] CLEAR_STATUS, [5] MOMENTS_ACK (1.1). Writing 1 acts, writing 0 does nothing. Reads 0.
   * - 0x02
     - CONTROL
     - RW
     - 0
     - [0] SOFT_RESET, [1] AUTO_SNAPSHOT (1.1)
   * - 0x03
     - STATUS
     - RO
     - 0
     - [2:0] STATE, [3] DONE, [4] REFUSED, [5] SLIP, [6] SATURATED, [7] FIFO_OVERFLOW, [8] MOMENTS_READY (1.1)
   * - 0x04
     - STROBE_TARGET
     - RW
     - 0
     - [23:0] strobes to accumulate
   * - 0x05
     - STROBE_ACCEPTED
     - RO
     - 0
     - [23:0] strobes accumulated in this or the last acquisition
   * - 0x06
     - STROBE_DISCARDED
     - RO
     - 0
     - [23:0] strobes that reached the store while it was not acquiring
   * - 0x07
     - FIFO_DROPPED
     - RO
     - 0
     - [15:0] strobes dropped at a full FIFO
   * - 0x08
     - SLIP_COUNT
     - RO
     - 0
     - [15:0] slips in this or the last acquisition
   * - 0x09
     - SCRATCH
     - RW
     - 0
     - [31:0] no function
   * - 0x10
     - OFFSET_I
     - RW
     - 0
     - [11:0] oI, signed
   * - 0x11
     - OFFSET_Q
     - RW
     - 0
     - [11:0] oQ, signed
   * - 0x12
     - COEF_A
     - RW
     - 0x4000
     - [15:0] a, signed 2.14
   * - 0x13
     - COEF_B
     - RW
     - 0
     - [15:0] b, signed 2.14
   * - 0x14
     - COEF_C
     - RW
     - 0x4000
     - [15:0] c, signed 2.14
   * - 0x18
     - PERIOD_M
     - RW
     - 1
     - [7:0] M, 1 to 255
   * - 0x19
     - PERIOD_N
     - RW
     - 1
     - [15:0] N, M to 65,535
   * - 0x1A
     - PHASE_STEP
     - RW
     - 0
     - [15:0] F
   * - 0x1B
     - TIME_STEP
     - RW
     - 0
     - [31:0] D, 16.16, below N·2^16
   * - 0x1C
     - BIN_SCALE
     - RW
     - 0
     - [23:0] K
   * - 0x1D
     - BIN_SHIFT
     - RW
     - 0
     - [5:0] s
   * - 0x1E
     - SLIP_LIMIT
     - RW
     - 0x4000
     - [15:0] largest residual that is not a slip, in 2^−16 turn
   * - 0x20
     - MOMENT_WINDOW
     - RW
     - 0
     - [23:0] strobes per moment window
   * - 0x21
     - MOMENT_COUNT
     - RO
     - 0
     - [23:0] count at the last snapshot
   * - 0x22, 0x23
     - SUM_I_LO, SUM_I_HI
     - RO
     - 0
     - LO [31:0] sum bits 31:0, HI [15:0] sum bits 47:32
   * - 0x24, 0x25
     - SUM_Q_LO, SUM_Q_HI
     - RO
     - 0
     - as SUM_I
   * - 0x26, 0x27
     - SUM_II_LO, SUM_II_HI
     - RO
     - 0
     - as SUM_I
   * - 0x28, 0x29
     - SUM_QQ_LO, SUM_QQ_HI
     - RO
     - 0
     - as SUM_I
   * - 0x2A, 0x2B
     - SUM_IQ_LO, SUM_IQ_HI
     - RO
     - 0
     - as SUM_I
   * - 0x30
     - MBIST_RESULT
     - RO
     - 0
     - [0] DONE, [1] PASS, [15:8] BANK_FAIL (bit k for bank k)
   * - 0x31 to 0x38
     - MBIST_FAIL_ADDR0 to 7
     - RO
     - 0
     - [8:0] first failing word of bank 0 to 7, 0 for a bank that passed

STATUS.STATE is 0 idle, 1 clear, 2 acquire, 3 readout and 4 BIST. DONE
follows the mode machine. REFUSED, SLIP, SATURATED and FIFO_OVERFLOW are
sticky and are cleared only by COMMAND.CLEAR_STATUS (and by ``rst_n``).
CLEAR_STATUS also clears STROBE_DISCARDED, FIFO_DROPPED and SLIP_COUNT.
STROBE_ACCEPTED and SLIP_COUNT are also cleared when an arm is accepted.

The datapath settings are used as the formulas in *Prairie-TBC
specification* give them, where the host's choice of F, D, K and s is also
stated. Settings outside the ranges above give undefined bins, but every bin
is still in 0 to 4,095 and the store, counters and ports behave as specified.

Slips are counted, in SLIP_COUNT and STATUS.SLIP, only while the store is in
acquire, so that neither reports tracking outside an acquisition. For a
strobe that reaches the store within two ``clk`` cycles of the start or end
of acquire, whether its slip is counted is free. The first strobe after a
restart of the unwrap is never a slip.

A moment snapshot (COMMAND.SNAPSHOT) copies the count and the five sums to
MOMENT_COUNT and SUM_* and clears the accumulators, all in one cycle. A
strobe is accumulated while the count is below MOMENT_WINDOW, which is not
shadowed and acts at once. A window of 0 accumulates nothing. The snapshot
registers change only at a snapshot, so the host reads LO and HI in two
frames without tearing as long as it takes no snapshot in between.

Automatic moment snapshots (release 1.1)
----------------------------------------

Release 1.1 closes each window without the host. A snapshot is taken in
every ``clk`` cycle in which CONTROL.AUTO_SNAPSHOT is 1, MOMENT_WINDOW is
above 0, the count is at or above MOMENT_WINDOW and STATUS.MOMENTS_READY is
0, each as its register holds it in that cycle. The decision is registered
one cycle ahead from the values that the registers will take, so the
snapshot lands in the first such cycle. At 55 MS/s the strobe that fills a
window is the last one of its snapshot, and the next strobe is the first of
the new window.

Every snapshot, manual or automatic, sets MOMENTS_READY at the clock edge
that ends its cycle. MOMENTS_ACK clears it in the cycle after the COMMAND
write reaches the core, and ``rst_n`` and the soft reset clear it too.
CLEAR_STATUS leaves it alone. While MOMENTS_READY is 1 the snapshot
registers keep the unread result, and a window that fills stops
accumulating, as in 1.0, until the acknowledge. Strobes between the full
window and the next snapshot are not accumulated. If the window is full when
the acknowledge clears the flag, the next snapshot follows in the next
cycle, so the host can see MOMENTS_READY at 1 again at once with a new
result. A window that filled before AUTO_SNAPSHOT was set, or that was
lowered below the count, is taken as soon as the other conditions hold.

A manual SNAPSHOT acts as in 1.0 whatever AUTO_SNAPSHOT holds. With
AUTO_SNAPSHOT at 0 the moments behave as in 1.0, apart from MOMENTS_READY.

Shadowing at arm
================

These settings are copied into shadow registers when an arm is accepted,
and the datapath and store use only the shadows:
OFFSET_I, OFFSET_Q, COEF_A, COEF_B, COEF_C, PERIOD_M, PERIOD_N, PHASE_STEP,
TIME_STEP, BIN_SCALE, BIN_SHIFT, SLIP_LIMIT and STROBE_TARGET. A write to
any of them is stored and read back at once and takes effect at the next
arm, so a write during an acquisition never changes it. STROBE_TARGET is
copied in the cycle in which the arm is accepted and the other settings in
the next cycle. A write whose register changes on the ``clk`` rising edge at
which the arm is accepted is therefore in every shadow but STROBE_TARGET's.
Reads return the register, never the shadow. After ``rst_n`` and after a soft
reset the shadows hold the reset values of the registers until the next arm.
CONTROL, SCRATCH and MOMENT_WINDOW are not shadowed and act at once.

Store mode machine
==================

Arm requests come from a rising edge of the ``arm`` pin or from
COMMAND.ARM. READOUT and MBIST come from COMMAND. A request that is refused
sets STATUS.REFUSED and changes nothing else, in the banks, counters or
state.

.. list-table:: Requests and outcomes
   :header-rows: 1
   :widths: 16 28 24 32

   * - state
     - arm
     - READOUT
     - MBIST
   * - idle, DONE 0
     - accepted (below)
     - refused
     - accepted (below)
   * - idle, DONE 1
     - accepted, DONE := 0
     - accepted, state := readout
     - accepted, DONE := 0
   * - clear
     - refused
     - refused
     - refused
   * - acquire
     - refused
     - refused
     - refused
   * - readout
     - refused
     - refused
     - refused
   * - BIST
     - refused
     - refused
     - refused
   * - any, with CONTROL.SOFT_RESET = 1
     - refused
     - as the state above
     - as the state above

An accepted arm loads the shadows, clears STROBE_ACCEPTED and SLIP_COUNT,
sets DONE to 0 and moves to clear. The first strobe that leaves the FIFO on
or after the ``clk`` rising edge at which the arm is accepted restarts the
unwrap, so bin 0 is at its time. Clear waits for the last write in flight,
writes zero to every word of every bank in 512 cycles and moves to acquire.
In acquire each strobe that reaches the store is accumulated and counted in
STROBE_ACCEPTED, until STROBE_ACCEPTED equals the shadow of STROBE_TARGET.
After that strobe's write DONE is set and the state returns to idle. A target
of 0 ends the acquisition right after the clear, so DONE returns to 1 after
514 or 515 ``clk`` cycles, counted from the acceptance. A strobe that reaches
the store in any state other than acquire, including those after the last
accepted one, is discarded and counted in STROBE_DISCARDED.

An accepted READOUT sends the records of bins 0 to 4,095 in order (see
Readout port) and returns to idle with DONE still 1, so the record can be
read again. An accepted MBIST clears MBIST_RESULT and MBIST_FAIL_ADDR0 to 7,
sets DONE to 0 because the test overwrites the banks, and returns to idle
with MBIST_RESULT.DONE set at most 10,251 ``clk`` cycles after edge 40 of the
COMMAND write.

SNAPSHOT and CLEAR_STATUS are accepted in every state and are never
refused.

Readout port
============

A record is the 64-bit store word of one bin: the signed 40-bit sum in bits
63:24 and the 24-bit hit count in bits 23:0. It is sent as eight bytes,
bits 63:56 first and bits 7:0 last, and the records of bins 0 to 4,095
follow in order, 32,768 bytes in all. Every ``rd_clk`` rising edge at which
``rd_valid`` is high delivers one byte. The 32,768 bytes follow one per
``rd_clk`` cycle without gaps, the first within 20 ``clk`` cycles of edge 40
of the READOUT write. ``rd_valid`` and ``rd_data`` change only after
``rd_clk`` falling edges, half a readout period before the rising edge at
which the receiver samples them. Outside a readout ``rd_valid`` is low and
``rd_data`` is 0. At one byte per ``rd_clk`` cycle a readout takes 570 µs.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - strobes n and n+1 hit the same bin back to back
     - Both are accumulated. The forwarding path gives the word that two separate hits would give, for any bin sequence at one strobe every two cycles.
   * - arm during an acquisition (or a clear, readout or MBIST)
     - Refused, REFUSED set. The acquisition and the banks are unaffected.
   * - register writes during an acquisition
     - Stored and read back at once. Shadowed settings take effect at the next arm (see Shadowing at arm).
   * - ``arm`` pin edge and COMMAND.ARM in one ``clk`` cycle
     - One request. In different cycles they are two requests, and the second is refused unless the first was.
   * - more than one of ARM, READOUT and MBIST in one cycle
     - Taken in the order ARM, READOUT, MBIST. The first that the state accepts is accepted and every other one is refused.
   * - strobe at a full FIFO
     - Dropped and counted in FIFO_DROPPED, FIFO_OVERFLOW set (see Strobe port).
   * - hit on a bin whose count is 2^24 − 1
     - The word is unchanged, SATURATED is set, and the strobe counts as accepted.
   * - STROBE_DISCARDED, FIFO_DROPPED or SLIP_COUNT at its largest value
     - Holds the value. No flag is set.
   * - CLEAR_STATUS in the same cycle as an event that sets a sticky bit or counts
     - The event is kept. The bit reads 1 or the counter reads 1 after the clear. A COMMAND write that holds CLEAR_STATUS and a request that is refused leaves REFUSED at 1.
   * - arm acceptance in the same cycle as a slip
     - SLIP_COUNT is cleared, and the slip is not counted because the store is not in acquire.
   * - moment snapshot and a strobe in the same cycle
     - The strobe goes into the new window.
   * - MOMENT_WINDOW written below the current count
     - Accumulation stops until the next snapshot. In 1.1 with AUTO_SNAPSHOT at 1 and MOMENTS_READY at 0 that snapshot is taken in the cycle after the register changes.
   * - manual and automatic snapshot in the same cycle (1.1)
     - One snapshot. MOMENTS_READY is set.
   * - snapshot and MOMENTS_ACK in the same cycle (1.1)
     - The snapshot wins and MOMENTS_READY reads 1, since its result has not been read. A COMMAND write with SNAPSHOT and MOMENTS_ACK both set clears the flag before the snapshot reaches the moments, so it also ends with MOMENTS_READY at 1. With AUTO_SNAPSHOT at 1 and a full window held, the acknowledge lets the automatic snapshot take that window, and the manual snapshot a few cycles later replaces it with the strobes since, at most one, so the held window's result is lost unread.
   * - window filling and a write to MOMENT_WINDOW in the same cycle (1.1)
     - The automatic snapshot is decided on the value written. A window raised above the new count keeps accumulating, and one at or below it is taken at once.
   * - window filling and a write to AUTO_SNAPSHOT in the same cycle (1.1)
     - The value written decides. Writing 1 takes the snapshot in the first cycle in which AUTO_SNAPSHOT reads 1, and writing 0 leaves the window full and stopped.
   * - snapshot in the cycle in which SOFT_RESET becomes 1 (1.1)
     - The soft reset wins. The snapshot registers, MOMENT_COUNT and SUM_* and MOMENTS_READY read 0.
   * - SPI write frame cut short, or ``spi_cs_n`` high before edge 40
     - Nothing is written.
   * - SPI read frame cut short
     - No effect. MISO returns to 0 when ``spi_cs_n`` rises.
   * - ``spi_cs_n`` high after edge 40 of a write
     - The write was issued at edge 40 and completes.
   * - READOUT during a readout
     - Refused. The readout in progress continues unaffected.
   * - strobes during a readout, clear or MBIST
     - Tracked by the front pipeline, discarded at the store and counted.
   * - arm accepted while strobes flow
     - Strobes already inside the front pipeline reach the store during the clear and are discarded. The first strobe that leaves the FIFO on or after the ``clk`` rising edge at which the arm is accepted restarts the unwrap.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - reset
     - what is reset and lost
     - pins while asserted
     - first access after it ends
     - other outcomes
   * - ``rst_n`` low
     - Every domain. Registers, shadows, counters and flags take their reset values, the FIFO and the front pipeline are emptied, the state is idle with DONE 0, and any readout, MBIST or SPI frame in progress is abandoned. The banks keep their contents but cannot be read out, since DONE is 0.
     - Strobes ignored. MISO 0 and frames ignored. ``rd_clk``, ``rd_valid`` and ``rd_data`` low. ``done`` low.
     - A strobe sampled on the first or second ``strobe_clk`` rising edge after ``rst_n`` rises is ignored, and one on the third or later is accepted. A frame whose ``spi_cs_n`` falls at least 100 ns after ``rst_n`` rises, having stayed high until then, is decoded. A frame in progress when ``rst_n`` rises is ignored to its end, and one that starts sooner may be ignored.
     - ``arm`` is seen only after it has been sampled low following the end of reset, so it must be low for at least 40 ns after ``rst_n`` rises. ``arm`` held high through the reset does not arm. The first accepted strobe restarts the unwrap.
   * - ``spi_cs_n`` high
     - The SPI frame logic (shift register and bit counter) alone. A write is lost unless it was issued at edge 40. No register changes.
     - MISO 0. All other pins unaffected.
     - The first ``spi_sck`` rising edge at least 25 ns after ``spi_cs_n`` falls is edge 1 of a new frame.
     - A write issued before ``spi_cs_n`` rose completes. A read request issued after edge 8 may still be answered in the core, with no effect.
   * - CONTROL.SOFT_RESET = 1
     - The acquisition path: FIFO on both sides, I/Q correction with its shadows, moments with their snapshot registers, CORDIC, unwrap with its shadows, and the store input stage. Strobes in it are lost uncounted. A clear or acquisition returns to idle with DONE 0, and STROBE_ACCEPTED keeps its count. Registers, counters and flags are kept, and a readout or MBIST continues.
     - Strobes ignored and not counted. SPI works, with MOMENT_COUNT and SUM_* reading 0. A SNAPSHOT has no effect and MOMENTS_READY (1.1) reads 0. Readout continues. ``done`` unchanged except for an aborted acquisition.
     - SOFT_RESET is written to 0. A strobe sampled on the first or second ``strobe_clk`` rising edge after the register changes is ignored, and one on the third or later is accepted and restarts the unwrap. An arm in the first ``clk`` cycle after the change is accepted if the state is idle.
     - An arm while SOFT_RESET is 1 is refused. A read-modify-write already started in the store completes.

Test mode
=========

With ``test_mode`` high the chip is in test and the functional behaviour at
the pins is undefined, except that no bank is accessed. ``scan_en`` high
shifts the eight chains on ``clk``, from ``strobe_sample[k]`` to
``rd_data[k]`` for chain k, and ``scan_en`` low captures. Asynchronous resets
come straight from ``rst_n``, so raising ``test_mode`` while ``rst_n`` is
high resets nothing. With ``clk`` stopped no register changes, so ``done``
keeps its value (``rd_clk`` and ``rd_data`` change, because they leave
through the test multiplexers). After a test session the host holds
``test_mode`` low and applies ``rst_n`` before functional use.
