==========================
Prairie-TBC specification
==========================

Prairie-TBC is a timebase corrector for equivalent-time sampling
oscilloscopes, built in IHP SG13G2 with a 115 MHz core clock (8.696 ns). The
sampling front end sends one strobe at a time, at up to 55 MS/s. A strobe
carries a 14-bit signal sample and 12-bit I and Q samples of a quadrature
reference clock. For each strobe the chip corrects the I/Q pair, measures its
phase, places the strobe in time modulo the pattern period, and adds the
sample into one of 4,096 bins. The host configures the chip over SPI and
reads the averaged record through an 8-bit forwarded-clock port.

What is seen at the pins and registers, with every outcome that a test can
check, is given in *Prairie-TBC interface*. This document gives the design
behind it. The bit-exact reference model is ``model/tbc_model.py``.

Data flow
=========

A strobe passes through the units below in order. The front pipeline (FIFO
read side, I/Q correction, moments, CORDIC and unwrap) runs on every strobe
while the core is out of reset and never stalls, so the unwrap keeps tracking
the reference through a clear pass, a readout or an idle store. Only the
store decides whether a strobe is accumulated. Strobes leave the FIFO at most
once every two core cycles, so every unit downstream sees a strobe at most
every other cycle.

.. list-table:: Units (flop and cell counts are planning estimates before buffering)
   :header-rows: 1
   :widths: 18 22 40 10 10

   * - unit
     - module
     - function
     - flops
     - cells
   * - input FIFO
     - ``tbc_input_fifo``
     - 16 entries of 38 bits, Gray pointers, written on ``clk_strobe``, read on ``clk_core``
     - 680
     - 1,500
   * - I/Q correction
     - ``tbc_iq_correct``
     - offset, gain and skew correction, three 13 x 16 multipliers
     - 200
     - 2,400
   * - moments
     - ``tbc_moments``
     - sums of I, Q, I², Q² and IQ of the raw samples, snapshot for SPI
     - 560
     - 2,800
   * - CORDIC
     - ``tbc_cordic``
     - vectoring arctangent, 20-bit x, y and z, one iteration per stage
     - 560
     - 6,200
   * - unwrap and pattern lock
     - ``tbc_unwrap``
     - residual, time modulo the pattern period, bin mapping, slips
     - 300
     - 3,000
   * - averaging store
     - ``tbc_store``, ``tbc_sram_bank``
     - eight banks, read-modify-write with forwarding, clear, readout reads, mode machine
     - 800
     - 2,600
   * - memory BIST
     - ``tbc_mbist``
     - March C- through the banks' BIST ports
     - 120
     - 1,200
   * - readout
     - ``tbc_readout``
     - record serializer and port registers
     - 90
     - 500
   * - SPI and registers
     - ``tbc_spi_slave``, ``tbc_registers``
     - mode 0 slave, register file in the core domain, counters
     - 450
     - 1,800
   * - clocks, resets, test
     - ``tbc_clocking``, ``tbc_reset_sync``
     - group clock muxes, stagger delays, ``rd_clk`` divider, reset synchronizers
     - 40
     - 200
   * - total
     - ``tbc_core`` in ``prairie_tbc``
     -
     - 3,800
     - 22,200

The plan put the total after buffering and scan at about 30,000 cells. The
synthesized design has 38,785 logic cells and 5,017 flops at 12 CORDIC
iterations (run clean-4), and the CORDIC section gives the reason. Clock gates,
synchronizers, clock muxes and SRAMs sit behind the wrappers
``tbc_clock_gate``, ``tbc_synchronizer``, ``tbc_clock_mux`` and
``tbc_sram_bank``. The pad ring is instantiated in ``prairie_tbc`` around
``tbc_core``.

Number formats
==============

All arithmetic is two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift, which rounds toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - quantity
     - bits
     - format
   * - signal sample
     - 14
     - signed integer, at most 2^13 in magnitude
   * - I, Q
     - 12
     - signed integer
   * - offsets oI, oQ
     - 12
     - signed integer
   * - coefficients a, b, c
     - 16
     - signed 2.14 (``0x4000`` is 1.0)
   * - corrected x, y
     - 18
     - signed with 4 fraction bits, saturated
   * - CORDIC x, y
     - 20
     - signed with 4 fraction bits
   * - CORDIC z
     - 20
     - unsigned turns, 2^20 per turn, modulo one turn
   * - phase
     - 16
     - unsigned turns, 65,536 per reference cycle
   * - residual r
     - 16
     - signed turns in [-0.5, 0.5)
   * - M, N
     - 8, 16
     - unsigned integers, 1 <= M <= 255, M <= N <= 65,535
   * - F
     - 16
     - unsigned fraction of a reference cycle
   * - D, t, u
     - 32
     - unsigned 16.16 in units of 1/M reference cycle, below N
   * - K, s
     - 24, 6
     - unsigned
   * - store word
     - 64
     - signed 40-bit sum in bits 63:24, unsigned 24-bit hit count in bits 23:0
   * - moment sums
     - 48
     - signed, with a 24-bit unsigned count

I/Q correction and moments
==========================

The correction removes the offsets, then forms I' = a·(I − oI) and
Q' = b·(I − oI) + c·(Q − oQ)::

    di = I - oI                      13 bits
    dq = Q - oQ
    x  = sat18((a * di) >>> 10)
    y  = sat18((b * di + c * dq) >>> 10)

``sat18`` clamps to [-131,072, 131,071]. The shift by 10 rather than 14 keeps 4
fraction bits, so a full-scale reference (2,047 counts with a = 1.0) gives
about 32,750 and the late CORDIC iterations still see non-zero shifts. The
host computes a, b and c from the moments. For a reference
I = oI + gI·cos θ and Q = oQ + gQ·sin(θ + ψ), scaled to the I amplitude,
they are a = 1, b = −tan ψ and c = gI / (gQ·cos ψ).

The moments accumulate the raw I and Q from the FIFO, before correction, in
48-bit sums of I, Q, I², Q² and IQ with a 24-bit count. A strobe is
accumulated while the count is below the host-set window. Each factor is
split into a signed upper and an unsigned lower six-bit digit, and the
product register holds the 6 x 6 digit products, four for IQ and three for
each square, whose equal cross products are taken once at double weight. The
upper and lower digit products do not overlap and are joined into one
operand, so the accumulator adds three operands to the IQ sum and two to each
square in one add. The multiply is thus divided between the product and
accumulator stages, and neither holds a whole multiplier. The window check is
made a cycle ahead, so the accumulators' enable starts from a register. I² is
at most 2^22, so 2^24 − 1 strobes stay below 2^46 and no sum can overflow. A
snapshot copies the six values to the read registers and clears the
accumulators in the same cycle.

CORDIC
======

The CORDIC is a vectoring arctangent with ``ITERATIONS`` micro-rotations,
one per pipeline stage, so that each stage holds a single add. The range
allowed for ``ITERATIONS`` is 12 to 18, and the count is the one that brings
the synthesized design nearest 30,000 cells. Trial synthesis gave about
38,800 logic cells at 16 iterations, so ``tbc_core`` uses 12. With the
pipelining that closing timing took, and the moments' digit products,
synthesis at 12 gives 38,785 logic cells and 5,017 flops, buffers and ties
aside (run clean-4), against the 30,000 cells planned. x and y are sign-extended to 20 bits. A
vector in the left half plane is first turned by half a turn::

    if x < 0:  x = -x, y = -y, z = 2^19      else z = 0
    for i in 0 .. ITERATIONS-1:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phase = ((z + 8) mod 2^20) >> 4

Both updates use the x and y from before the iteration. z wraps modulo 2^20.
The constants are A[i] = floor(atan(2^−i)·2^20/(2π) + 0.5).

.. list-table:: Angle constants (2^20 per turn)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - A[i]
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
   * - i
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - A[i]
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The inputs are at most 2^17 in magnitude, so the vector is at most
2^17·√2·1.647 = 305,000 after the CORDIC gain, inside the 20-bit range of
±524,288. The 4 guard bits of z leave room for the constants up to iteration
17, which a 16-bit angle would round to zero past iteration 14.

The angle error against the exact arctangent of the CORDIC's own input is
bounded by four terms, for n iterations and an input radius R in LSBs of x:

* the angle left after the last micro-rotation, atan(2^−(n−1)), 5.1 LSB of
  the 16-bit phase for n = 12,
* the rounding of n constants, n/32 LSB (0.375 LSB),
* the rounding of z to 16 bits, 0.5 LSB,
* the truncation of the shifted terms. Iteration i adds less than 1 to
  each of x and y. The vector is then within about 2^−i radians of the x
  axis, so the error across it is less than 1 + 2^(1−i), and the vector's
  radius is at least R·K(i+1), where K(i+1) is the gain after i+1
  iterations. The angle errors add to at most
  (65,536/2π)·Σ (1 + 2^(1−i)) / (R·K(i+1)) LSB over i = 1 to n−1 (iteration
  0 shifts by nothing), about 83,000/R LSB for n = 12.

With 4 fraction bits, R is 16 times the amplitude in counts. The bound is
8.5 LSB at full scale (2,047 counts) and 31.4 LSB at a tenth of full scale,
which is below the angle uncertainty of the 12-bit samples themselves
(0.71/amplitude radians, 36 LSB at a tenth of full scale). The model test
``test_dr9_angle_error`` sweeps 4,096 phases at six amplitudes from 2,047
down to 204.7 counts.

.. list-table:: Measured angle error, 12 iterations (LSB of the 16-bit phase)
   :header-rows: 1

   * - amplitude (counts)
     - 2,047
     - 1,500
     - 1,000
     - 600
     - 350
     - 204.7
   * - worst case
     - 5.63
     - 6.01
     - 6.59
     - 8.10
     - 8.27
     - 10.23
   * - RMS
     - 2.90
     - 2.98
     - 3.05
     - 3.11
     - 3.19
     - 3.63
   * - bound
     - 8.50
     - 9.43
     - 11.16
     - 14.62
     - 20.82
     - 31.39

The residual angle sets the worst case at full scale. Sixteen iterations
would bring it down to 1.3 LSB, and 18 would not improve on 16, because the
truncation term then dominates. At a tenth of full scale the truncation term
dominates at any count, and 12 iterations are no worse there than 16.

Unwrap and pattern lock
=======================

Time t is kept as unsigned 16.16 in units of 1/M reference cycle, in
[0, N·2^16). With an integer M and an integer pattern period N in those
units, the period is exact. For example, a 511-bit pattern on a reference at
one sixty-sixth of the bit rate uses M = 66 and N = 511, so a unit is one
bit. A period that is not exact in fixed point would drift by its rounding
error on every wrap, and nothing in the data would measure it.

For each strobe, with Nf = N·2^16::

    r  = signed16(phase - prev_phase - F)
    u0 = D + M*r
    u  = u0 + Nf  if u0 < 0
         u0 - Nf  if u0 >= Nf
         u0       otherwise
    t  = t + u,  less Nf if the sum reaches Nf
    bin = ((t * K) >> s) & 0xFFF
    slip when |r| > SLIP_LIMIT
    prev_phase = phase

The first strobe after a reset (``rst_n`` or soft reset), and the first to
enter the I/Q correction after an arm is accepted, restarts the unwrap. Its
u is 0 and t becomes 0, so it lands in bin 0. Its phase is stored and it is
never a slip.

An arm may change N, and t then need not lie below the new Nf, as when an
acquisition over N = 65,535 leaves t near 60,000 units and the next arm
loads N = 511. The restart sets t to 0 whatever it was, and every later u is
folded below the new Nf, so every accumulated strobe has t in [0, Nf).
Strobes already past the I/Q correction when the arm is accepted meet the
new shadows part way, so their bins are not defined, but all of them reach
the store during the clear, which lasts at least 512 cycles, far longer than
the front pipeline, and are discarded. Without the restart, t in this
example would fall by about one unit a strobe with D = 510 units and take
about 59,500 strobes to come below Nf.

One correction each way is enough for u because D is below Nf and the
magnitude of M·r is at most M·2^15 ≤ N·2^15 = Nf/2 (N is at least M), so
u0 lies in [−Nf/2, 3Nf/2). The loop then needs one correction because t and u are both
below Nf. The loop is two register stages inside a two-cycle recurrence,
with the add and both compares in the first stage and the select in the
second. The fold also forms u − Nf, so that the compare of t + u against Nf
is a single add beside t + u. No multicycle exception is used.

Every stage of the unwrap holds at most one wide add. The residual is formed
in two stages (the phase difference, then less F), and the slip check
compares r against the limit and against its negative side by side. The bin
scaling multiplies t by each 12-bit half of K, reducing the twelve partial
products of each half to a sum row and a carry row through 3:2 compressors.
The next stage merges the four rows to two and adds the low 28 bits, and the
stage after adds the high 28 bits with the carry. The bin scaling takes its
own copies of t, so the loop register drives only the loop.

Host settings
-------------

The host takes the nominal strobe interval T in reference cycles and writes,
with W = floor(T)::

    F = round(frac(T) * 2^16)          (a carry into W when it rounds to 2^16)
    D = M * (W * 2^16 + F)  mod  Nf

D must be computed from the same W and F and not rounded separately. Then
u = M·(true advance in 2^−16 cycles) + M·(e_n − e_(n−1)) modulo Nf, where e_n
is the phase error of strobe n, and after n strobes t differs from the true
time modulo the period by exactly M·(e_n − e_0). Phase errors never
accumulate, whatever the true interval, as long as every residual stays
within half a turn. A D rounded on its own would add up to M/2 LSBs of error
on every strobe. The model test ``test_dr2_no_drift`` checks both the exact
case and this identity over 2^20 strobes at M = 66 and N = 511.

For example, at M = 66 and N = 511 a strobe interval of 66 pattern periods
plus 0.3 cycle is T = 511.3 cycles, so W = 511 and F = 19,661, rounded from
19,660.8. Then D = 66·(511·2^16 + 19,661) mod Nf = 1,297,626. The residuals
average −0.2 LSB, M·r averages −13.2, and the mean u is 1,297,612.8, the
true advance. The true advance rounded on its own, 1,297,613, would leave the mean
u 13 LSBs short, so that t falls a whole bin (8,176 LSBs) behind the true
time after 629 strobes, with no slip to show it. The model test
``test_dr10_steps_track_true_time`` checks both over a run of 2^20 strobes
at this interval.

Bin mapping
-----------

The bin is floor(4096·t/Nf), computed after the loop as (t·K) >> s with a
host-loaded reciprocal. The host chooses::

    K = floor(2^s / (16 N))   with the largest s that keeps K below 2^24

The product t·K is at most 56 bits and the bin is its bits s+11 down to s,
with s at most 43 (N = 65,535).

*No t in [0, Nf) maps outside 0 to 4,095.* Let x = 4096·t/Nf = t/(16N).
Since K ≤ 2^s/(16N), t·K/2^s ≤ x < 4096 for every t < Nf, so
(t·K) >> s ≤ 4095. Both factors are non-negative, so the bin is at least 0,
and the mask never changes the result.

*Rounding.* The next larger shift would have given a scale of 2^24 or more,
so 2^s/(16N) ≥ 2^23 and K ≥ 2^23. Write 2^s = 16N·K + ρ with 0 ≤ ρ < 16N.
Then x − t·K/2^s = t·ρ/(16N·2^s), which is below t/2^s < Nf/2^s. Since
2^s ≥ 16N·2^23 = N·2^27, this is below 2^−11. The bin is therefore
floor(x), or floor(x) − 1 when t lies less than 1/2048 of a bin width above
the lower edge of its bin. When N is a power of two, ρ is 0 and the bin is
exactly floor(x).

.. list-table:: Settings of the test cases
   :header-rows: 1

   * - M
     - N
     - K
     - s
   * - 2
     - 2,047
     - ``0x801002``
     - 38
   * - 4
     - 63
     - ``0x820820``
     - 33
   * - 16
     - 127
     - ``0x810204``
     - 34
   * - 66
     - 511
     - ``0x804020``
     - 36

Slips
-----

A residual beyond SLIP_LIMIT (in 2^−16 turn) means that the reference moved
by more than the host expects between two strobes, for example after a
reference glitch or a dropped strobe. It is counted and sets a sticky flag
(see *Prairie-TBC interface*, Register map), and tracking goes on from the
new phase.

Averaging store
===============

Bin b lives in bank b[2:0] at word b[11:3], so consecutive bins fall in
different banks. Each 64-bit word holds a signed 40-bit sum in bits 63:24 and
an unsigned 24-bit hit count in bits 23:0. A sample is at most 2^13 in
magnitude, so 2^24 − 1 hits sum to less than 2^37. A hit on a bin whose count
is already 2^24 − 1 leaves the word unchanged and sets a sticky flag, so sum
and count stay consistent.

The banks are ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their read clock-to-output
is 6.4 to 6.6 ns at the slow corner and A_DOUT may carry only 64 fF, so each
bank output is captured by a register placed at its pins and nothing else
happens in that cycle. A strobe accepted on edge 2n is scheduled as follows.

.. list-table:: Read-modify-write schedule
   :header-rows: 1
   :widths: 20 80

   * - edge
     - action
   * - 2n
     - bank read (address, A_MEN and A_REN set up before the edge)
   * - 2n+1
     - A_DOUT captured in that bank's capture register (clock-gated per bank)
   * - 2n+1 to 2n+2
     - bank mux, forwarding mux, 40-bit add and count increment into the result register
   * - 2n+3
     - write of the result to the bank

Reads happen only on even edges and writes only on odd edges, so a
single-port bank never sees both on one edge. The store input stage delays a
strobe that arrives on an odd edge by one cycle. The read of strobe n+1 on
edge 2n+2 comes before the write of strobe n on edge 2n+3. When strobe n+1
directly follows strobe n and hits the same bin, the adder takes strobe n's
result register in place of the captured word. The read of strobe n+2 comes
after that write, so one forwarding register is enough. A slot without a
strobe idles. The store takes one strobe every two core cycles into any bin
sequence, 57.5 MS/s against the 55 MS/s ceiling, a headroom of 4.5%.

The bank mux is an AND-OR with a one-hot select. Each bank registers its own
select beside its capture register, once for each half of the word, so that
each select register drives only 32 of that bank's gates in its channel. The
lower bank of each facing pair ORs in the upper bank's word, so one word per
pair leaves the channel, and the four pair words and the forwarding term
meet in the spine. A record read for the readout passes the same mux and
the result register unchanged.

A_MEN and A_BIST_MEN are held low for one cycle on each side of every change
of A_BIST_EN, as the macro's datasheet requires. A_BM and A_BIST_BM are tied
high, since every write is a whole word, and A_DLY is tied high.

Store mode machine
==================

One mode machine owns the banks, with the states idle, clear, acquire,
readout and BIST, and a DONE flag. Arming is accepted in idle. The clear
waits for the last write in flight, then writes zero to all 512 words of all
eight banks in parallel, one word per cycle starting on an even edge
(4.45 µs). The acquisition then accumulates a host-set number of strobes and
sets DONE after the last write. Strobes that reach the store in any other
state are discarded there and counted. At 55 MS/s about 245 strobes arrive
during a clear, which is why the front pipeline keeps running and the store
discards rather than stalling the FIFO. Readout is accepted only in idle
with DONE set and reads bins 0 to 4,095 in order. MBIST is accepted only in
idle. A request that the current state does not accept is refused, sets a
status bit, and changes nothing in the banks. The full table of requests and
outcomes is in *Prairie-TBC interface*, Store mode machine.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - source
     - period
     - registers
   * - ``clk_core``
     - pad ``clk``
     - 8.696 ns
     - everything not listed below
   * - ``clk_strobe``
     - pad ``strobe_clk``
     - 18.182 ns, asynchronous
     - strobe capture register and FIFO write side
   * - ``clk_spi``
     - pad ``spi_sck``
     - 50 ns, asynchronous
     - SPI shift register, bit counter, request and holding registers
   * - ``clk_rd``
     - generated on port ``rd_clk``, ``clk_core``/2
     - 17.392 ns
     - readout port registers, on the inverted phase
   * - ``clk_shift``
     - pad ``clk``, shift mode only
     - 40 ns
     - bank clock pins and bank capture registers, which group 0 takes from the trunk ahead of its mux
   * - ``clk_shift_g0`` to ``clk_shift_g3``
     - generated at the four group clock muxes, ``clk_shift`` delayed by g·Δ
     - 40 ns
     - the other flops of scan group g, with the strobe, SPI and port roots that the group's clock feeds

Generated clocks keep the prefix of their master (``clk_core_*``,
``clk_rd_*``, ``clk_shift_*``).

The FIFO crosses by Gray pointers through two-flop synchronizers. A strobe
dropped at a full FIFO flips a toggle on the write side, which the read side
synchronizes and counts. SPI writes cross by a toggle with the address and
data held in a holding register until the next write. SPI reads toggle a
request after the address byte, and the core answers with a held word and a
toggled acknowledge, which the SPI side synchronizes during the dummy byte.
MISO changes after the SCK rising edge and the host samples it on the next
rising edge, because launching on the falling edge would leave nothing of
the 25 ns output budget. The arm pin passes a two-flop synchronizer and an
edge detector.

``rst_n`` resets every domain. It is asserted asynchronously and released
through a two-flop synchronizer in each free-running domain (``clk_core``,
``clk_strobe``). ``spi_cs_n`` high resets the SPI frame logic alone, whose
asynchronous reset is ``spi_cs_n`` or not ``frame_enable`` or not ``rst_n``.
``frame_enable`` is cleared by ``rst_n`` and set in the core domain once the
synchronized ``spi_cs_n`` is seen high, so a reset released in the middle of
a frame cannot turn the rest of that frame into a write. The SPI request
toggles and holding registers are reset by ``rst_n`` only, together with
their synchronizers in the core, so that ``spi_cs_n`` never produces a
request. CONTROL.SOFT_RESET resets the acquisition path alone (FIFO on both
sides, I/Q correction, moments, CORDIC, unwrap and store input stage),
through a synchronizer in ``clk_strobe`` for the FIFO write side. The outcome
of each reset in mid-traffic, and of an access in the first cycle after it
ends, is given in *Prairie-TBC interface*, Resets.

Test
====

Every flop is a scan flop, and every clock gate is ``sg13g2_slgcp_1``. The
scan enables of the flops and the test enables of the clock gates share one
buffer tree. In release 1.1 an AND gate of ``test_mode`` and ``scan_en``
drives it, so that ``scan_en`` is ignored while ``test_mode`` is low. In
release 1.0 the ``scan_en`` pad drives it alone, so its flops shift whenever
``scan_en`` is high. There are eight chains in four groups, g0 to
g3, of two chains each. Chain k takes ``strobe_sample[k]`` as scan-in and
drives ``rd_data[k]`` as scan-out, and chains 2g and 2g+1 form group g.
Chains are stitched by placement inside a group and never cross groups, so
no lockup latch is needed. No chain ends on the first stage of a
synchronizer. ``test_mode`` is static during a test session and ``scan_en``
selects shift.

In shift mode (``test_mode`` and ``scan_en`` high) the clock of group g is
the root delayed by g·Δ, where Δ is two ``sg13g2_dlygate4sd3_1`` cells
(about 1.0 ns typical, 1.55 ns slow, 0.7 ns fast), selected by a clock mux.
The four shift edges spread the shift current of about 1,250 flops each over
3Δ. In functional mode and in capture the muxes select the undelayed root.
In test mode the ``clk_strobe`` root takes the g3 shift clock, ``clk_spi``
the g2 one and the readout port registers the g0 one, asynchronous resets
come straight from ``rst_n``, and A_MEN and A_BIST_MEN are held low so that
no bank is accessed.

The scan flops' D setup and hold arcs are not conditioned on the scan
enable, so functional paths are timed in shift mode at the group offsets.
Groups therefore follow the data flow, with upstream logic on later edges.
A forward path then runs from a later edge to an earlier one and gains Δ of
hold margin. The only backward paths are the coefficients from the registers
into the I/Q correction (g2 to g3, Δ) and the status and moment read-back
into the registers (g0 or g1 to g2, at most 2Δ, 3.1 ns at slow). Both are
quasi-static and take hold delay in shift within their functional slack. The
hold delay is built from the same delay cells as Δ, so that it tracks Δ
across corners. The pulse that loads the datapath shadows at an accepted arm
comes from the registers, which make the store's decision again from the
same signals in the same cycle (an arm request in idle without a soft
reset). It therefore goes back only with the coefficients, by Δ into the I/Q
correction, and forward into the unwrap, and the I/Q correction uses it only
to select between two differences formed beside each other. The store's
read-modify-write loop and the unwrap loop stay inside one group.

.. list-table:: Scan groups (synthesized flop counts at 12 CORDIC iterations)
   :header-rows: 1
   :widths: 10 70 20

   * - group
     - contents
     - flops
   * - g3
     - strobe capture, FIFO, I/Q correction, reset synchronizers, CORDIC pre-rotation and iterations 0 to 2, and the CORDIC's sample and flags through iteration 3
     - 1,260
   * - g2
     - SPI and registers, the rest of the CORDIC and its rounding, unwrap phase difference, residual, slip check and scaled residual
     - 1,255
   * - g1
     - moments, unwrap from the step through the time loop to the partial products of the bin scaling
     - 1,271
   * - g0
     - final adds and output of the bin scaling, store with its input stage, MBIST, readout, ``rd_clk`` divider
     - 1,230

The cut follows the synthesized flop counts. ``tbc_cordic`` runs its
leading ``HEAD_STAGES`` register levels on a head clock, and the sample
with its two flags, which only passes through, has its own
``SAMPLE_HEAD_STAGES``. ``tbc_unwrap`` runs its leading ``HEAD_STAGES``
stages on a head clock and its trailing ``TAIL_STAGES`` on a tail clock, and
each unwrap shadow runs on the clock of the stage that uses it. ``tbc_core``
sets the cut in ``CORDIC_HEAD_STAGES`` (4), ``CORDIC_SAMPLE_HEAD_STAGES``
(5), ``UNWRAP_HEAD_STAGES`` (3) and ``UNWRAP_TAIL_STAGES`` (3). A CORDIC
level is 57 to 76 flops, its sample and flags 16, and an unwrap stage 34 to
204, so the cut is redone whenever the design changes. Chains are 615 to 636
flops (run clean-4), so a load at 25 MHz takes 25.4 µs, and the longest is
3.4% longer than the shortest against the 5% limit, which the floorplan and
scan check holds.

The MBIST runs March C- (ten operations per word) with a solid and a
checkerboard background on all eight banks in parallel, which takes
2 x 10 x 512 = 10,240 core cycles (89 µs). It is started and read over SPI
and reports pass or fail and the first failing word of each bank.

Chip and floorplan
==================

The chip has 76 pads: 60 signals, five VDD and five VSS core pads, and three
IOVDD and three IOVSS pads. The clock pad is on the south edge next to the
southwest corner, beside the board's synthesizer.

.. list-table:: Pad edges
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pads
   * - north (26)
     - ``strobe_i[11:0]``, ``strobe_q[11:0]``, VDD, VSS
   * - west (18)
     - ``strobe_sample[13:0]``, ``strobe_clk``, ``strobe_valid``, VDD, VSS
   * - south (16)
     - ``clk``, ``rst_n``, ``arm``, ``done``, ``test_mode``, ``scan_en``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, 2 VDD, 2 VSS, IOVDD, IOVSS
   * - east (16)
     - ``rd_clk``, ``rd_valid``, ``rd_data[7:0]``, VDD, VSS, 2 IOVDD, 2 IOVSS

Die
---

A pad cell is 80 µm wide and the ring takes 320 µm from each die edge (seal
ring offset, bond pad and I/O cell), so a side of length L holds (L − 640)/80
pads. The north edge, with 26 pads, needs 2,720 µm and the west edge, with
18, needs 2,080 µm, so the pad ring alone would allow a die of about
2,800 x 2,160 µm. The die is set by the core instead. The core ring sits
15 µm outside the core and is 45 µm wide, and 20 µm more separate it from
the pad ring, so the die is the core plus 400 µm on each side,
2,880 x 2,170 µm. That gives 28 slots on the long edges and 19 on the short
ones, and I/O fillers close the gaps between pads.

All outputs, ``rd_clk`` included, use ``sg13g2_IOPadOut16mA``, whose tables
reach 15 pF. Its Liberty load limit of 2.1 pF lies below the 10 pF board
load, so the pads' outside pins are listed under ``[[timing.macro_pin]]``
with that reason. Inputs use ``sg13g2_IOPadIn``.

Core
----

The core is set by utilization, 53% of the core area left free by macros
and halos, and was fixed at RTL freeze from the placed netlist. After scan
insertion and design-rule repair the logic holds 46,557 cells with
0.702 mm² of area, of which 5,007 are scan flops. At 53% the cells need
1.325 mm² of free area. The moments' digit products, the one RTL change
after freeze, left the placed design at 45,840 cells, 0.700 mm² and 53.0% of
the free area (run clean-4). Each bank is 784.48 x 191.34 µm, and with a 20 µm
halo it blocks 824.48 x 231.34 µm, so the eight banks take 1.525 mm². The
core is therefore 2.85 mm².

The banks block Metal1 to Metal4, so every vertical signal has to pass the
bank block in the spine or in the margins at the core's east and west
edges, and every signal between a bank channel and the spine runs
horizontally along the channel. Both set the core's shape. The width is
two bank columns of 824.48 µm, a 250 µm spine and two margins of 110 µm of
rows, 2,080 µm. The channels are 100 µm, 60 µm of rows between the halos,
because each carries the 128 capture register outputs, the 64 write data
bits and the address and control of its pair along its length. The bank
block is then 4 x 191.34 + 2 x 100 + 4 x 20 = 1,045 µm high, the south
strip is 105 µm and the north strip takes the rest of a 1,370 µm core,
220 µm.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - figure
   * - core
     - 2,080 x 1,370 µm, 2.85 mm²
   * - banks with halos
     - 1.525 mm²
   * - free area
     - 1.321 mm²
   * - cells after placement
     - 0.702 mm², 53.2% of the free area
   * - die
     - 2,880 x 2,170 µm

Macros and regions
------------------

The banks stand in two columns with a vertical spine between them. Each
column holds two pairs, and the banks of a pair face each other across a
100 µm channel, upper bank R0 and lower bank MX, so that every A_DOUT pin has
its capture register beside it. Only R0 and MX are used because the
macros' supply pins run vertically on Metal4 and are picked up by horizontal
Metal5 straps. Metal5 carries horizontal signals over the banks between the
straps. Macros are placed by script on the placement grid, and no cell is
placed within the 20 µm halos.

The placer spreads the logic over the whole core, timing-driven, at a target
density of 60%. Two kinds of unit are fenced. The readout sits in the east
margin centred on the ``rd_clk`` pad, because its port registers and the
``rd_clk`` divider set the data-to-clock mismatch at the east pads. Each
channel holds its pair's capture registers, clock gates and bank drivers and
nothing else, because any other cell there would need routes across the banks
above and below it, where Metal2 and Metal4 are blocked. The fences are
lifted after global placement so that repair and clock buffers are legalized
beside their nets. Each region's utilization of its rows is planned at the core's
53% and may exceed that by 10 points. The floorplan check reports it.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 30 50

   * - region
     - size
     - planned utilization of rows
   * - north strip
     - 2,080 x 220 µm
     - 53%
   * - spine
     - 250 x 1,045 µm
     - 53%
   * - channels
     - four of 784 x 100 µm
     - 53%
   * - south strip
     - 2,080 x 105 µm
     - 53%
   * - west and east margins
     - two of 130 x 1,045 µm
     - 53%, the readout fenced in the east margin

The check also reports what share of each unit's cells lies in the region
that the data flow suggests for it (the FIFO, I/Q correction, moments and
CORDIC in the north strip, unwrap and store in the spine, the capture
registers in the channels, control in the south strip). That share is
reported and not checked.

Clock tree and power grid
=========================

The ``clk`` pad drives a pre-placed trunk of ``sg13g2_buf_16`` stages along
the south strip and up the spine to the core centre, where the four group
muxes and their delay chains sit. From the pad near the southwest corner to
the centre is about 1.0 mm east and 0.65 mm north.

Every scan group's registers lie in every region, because the placer spreads
the units over the core. A tree built over a whole group would put its
branch points over the banks, and the tree builder moves them to the nearest
free place, the edge of the spine, up to 1.8 mm of unbuffered wire from the
registers beyond the banks. The trees are therefore built per area. Each
group's registers are split by area (sixths of the north and south strips,
thirds of the spine, each channel, with margin registers in the nearest
area), and an area with more than 200 of one group's registers is cut along
its length. Each part has a tap inverter at the centroid of its registers,
and the tree builder builds a tree on each tap's net alone. Inverting hubs
beside each group mux, one for each quadrant, feed the taps through chains
of ``sg13g2_buf_16`` stages at most 600 µm apart that run along the spine
and the strips, so no clock wire crosses a bank. After the trees are built
the taps are balanced on the slowest by buffers ahead of them. Taps and hubs
are inverters because the tree builder skips a net that a buffer drives.
Where the tree builder leaves a register on a branch net that spans more
than 300 µm and drives other tree buffers, that register gets an
``sg13g2_buf_4`` beside it, so that every register clock pin sees the slew
of a leaf net. In run clean-4 one such pin in the strobe tree had 151.84 ps
at the typical corner, against the 150 ps limit.

The SRAM clock pins (A_CLK and A_BIST_CLK) and the capture clock gates hang
on two branches from the end of the trunk. The bank pins are clocked 0.4 ns
ahead of the mean group 0 register, within the skew limit, which widens the
read-capture margin and eases the banks' input hold, and the capture
registers come level with the group 0 registers. Each branch root has a chain
of ``sg13g2_buf_4`` delay buffers ahead of it, and the leads are set by
adding buffers to the chain or taking them out. They are set when the
branches are hung, again at the end of the tree stage, because legalization
and repair move the branches' buffers, and last after global routing on the
routed lengths. Routed lengths put the bank pins 0.13 ns later and the
capture registers 0.09 ns later against the group 0 registers than the
placement estimate does (run cts-12), and after global routing delay can only
be added, because the resizer's buffer removal crashes the router on a routed
clock net. The tree stage therefore sets leads of 0.6 ns (bank pins) and
0.15 ns (capture registers) on the estimate, and the global-route stage adds
delay to bring them to 0.4 ns and level. In run clean-4 routing put the
bank pins 0.31 ns later than the estimate did, so the lead was 0.286 ns after
global routing with no delay to add, and 0.362 ns on the extracted wires,
with the read capture at +1.188 ns and skew over all sinks 0.541 ns. Run
clean-5 gave 0.316 ns after global routing and 0.313 ns extracted, with the
read capture at +1.033 ns and skew 0.489 ns. In run
clean-3 the routed lengths put the bank pins at 3.202 ns and the store's
result registers at 3.205 ns, and the extraction at 3.101 and 3.148 ns, so a
lead set on routed lengths holds to within about 0.05 ns.

.. list-table:: Insertion budget, slow corner, functional mode, from the ``clk`` bond pin
   :header-rows: 1

   * - stage
     - delay
   * - pad cell
     - 0.15 ns
   * - trunk, 1.65 mm in four stages
     - 0.95 ns
   * - group clock mux
     - 0.25 ns
   * - hub, feed chain and tap
     - 0.6 to 1.3 ns
   * - tree of a tap, and balancing to the slowest tap
     - 0.2 to 0.6 ns
   * - total
     - about 3.2 ns, against 3.5 ns

Insertion and skew are measured by the project's clock check at the slow
corner with the late OCV derate, from the bond pin of the ``clk`` pad, so
the board driver's model ahead of the pad is left out. Skew over all sinks,
SRAM pins included, must stay within 0.7 ns. In shift mode the groups are
offset by Δ by design and the limits apply within a group.

The core pads feed a core ring on TopMetal1 and TopMetal2. TopMetal1
(vertical) and TopMetal2 (horizontal) stripes cross the core, Metal5 straps
cross each bank's Metal4 supply pins, and Metal1 rails run along the rows.
The chip is one flat level, so the whole IR-drop limit is its own. Static
drop scales with current, so 2% at 1.25 times a workload's power is 1.6% at
its own power, which is the limit used for both workloads (19 mV at 1.2 V).
The functional workload, full-rate acquisition over all banks, is estimated
at 40 mW (33 mA). The shift workload, every flop toggling at 25 MHz, is
estimated at 15 mW (12.5 mA). At the same limit the functional case sets the
grid unless shift current is far more concentrated.

Timing budgets
==============

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns
setup and 0.05 ns hold uncertainty. The SRAM figures are those of the
macro's slow Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget
   * - bank read to capture register
     - 8.696 − 6.6 clock-to-output − 0.33 OCV − 0.15 setup − 0.25 uncertainty = 1.37 ns for wire and clock skew, 1.77 ns with the SRAM clock 0.4 ns early
   * - capture to result register
     - about 0.8 ns wire, 0.6 ns bank mux, 0.2 ns forwarding and 2.0 ns add, 3.6 ns of the 8.2 ns left after uncertainty, clock-to-output and setup
   * - result register to A_DIN
     - about 1.2 ns fan-out to eight banks, with A_DIN setup negative
   * - bank input hold
     - A_DIN and A_ADDR hold is 0.9 to 1.4 ns at slow and up to 0.48 ns at fast. Less the 0.4 ns early SRAM clock, each bank input needs up to about 1 ns of minimum delay. That is 8 x 76 = 608 nets (data, address and enables), placed in the channels
   * - strobe inputs
     - 18.182 − 7.5 − 0.25 = 10.4 ns for pad, wire and setup, plus strobe clock latency
   * - readout outputs
     - 8.696 − 6.7 − 0.25 = 1.75 ns for the data-to-clock mismatch of two matched 16 mA pads into 10 pF (about 4.3 ns each) and OCV
   * - SPI input
     - 50 − 25 − 0.25 = 24.75 ns for pad, wire and setup, plus SCK latency
   * - SPI output
     - 50 − 25 − 0.25 = 24.75 ns for SCK latency, clock-to-output and a pad into 10 pF
   * - scan in and out
     - 40 − 10 − 0.25 = 29.75 ns in shift mode
   * - shift-mode hold, backward paths
     - Δ (g2 to g3) and 2Δ (g0 or g1 to g2), 1.55 and 3.1 ns at slow, 0.7 and 1.4 ns at fast

The readout port registers run on the divided clock's inverse, so data
leaves half a readout period before the ``rd_clk`` rising edge at which the
receiver samples. Their clock tree and the ``rd_clk`` divider sit beside the
east pads. ``rd_clk`` leaves the core through a ``tbc_test_mux`` like the
one on each data pin, with ``test_mode`` as select and 0 on its test input,
so that the divider flop to pad path and the port register to pad path pass
the same cells. Multicycle and false paths inside one clock are avoided, and
any that remain need a proof or a testbench assertion.

Wire parasitics and repair
--------------------------

The flow estimates wires with values fitted to the sign-off's own extraction,
because the platform's values put Metal5 at 0.086 fF/µm, and a bank pair's
word crosses the bank column on Metal5. The fit takes the routed length of
each net on each layer against its extracted wire capacitance and
resistance (9,399 nets of run route-1, median error 9% and 0.1%).

.. list-table:: Wire parasitics at the typical corner
   :header-rows: 1

   * - layer
     - capacitance
     - resistance
   * - Metal2
     - 0.161 fF/µm
     - 0.44 Ω/µm
   * - Metal3
     - 0.175 fF/µm
     - 0.44 Ω/µm
   * - Metal4
     - 0.186 fF/µm
     - 0.44 Ω/µm
   * - Metal5
     - 0.207 fF/µm
     - 0.44 Ω/µm
   * - Via1 to Via4
     - 
     - 20 Ω a cut

Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one,
as the sign-off does. Placement estimates use 0.20 fF/µm, a tenth above the
layers' mean, because the shortest tree misses the detours around the banks.

An input pad whose loads lie more than 300 µm away drives them through an
``sg13g2_buf_8`` placed on the core edge beside it, so that the pad's own
output, whose transition limit is 1.2 ns, sees a short wire only.

Design rules, setup and hold are repaired after placement, after the clock
tree and after global routing on the routed wires, where each repair is
followed by an incremental route. Setup after the tree and after global
routing is repaired to a margin of 0.3 ns, because extraction and the
shift-mode hold sessions that follow global routing took up to 0.4 ns from
the worst paths (run clean-3: −0.403 ns after the global-route repair,
−0.794 ns on the extracted wires). The resizer's setup repair can string
several ``sg13g2_buf_1`` in series into the very path that it works on (22
of them on the moments product in run clean-3, 0.65 ns short after it), so
after each setup repair every repair buffer of that size that drives or
follows another one alone is removed and the repair is run again, up to
three times. After global routing the strings stay, for the same crash.
The readout and shift-mode sessions after the functional global-route repair
each route the chip again from scratch, and detailed routing follows the last
of those routes, which in run clean-4 stretched one net from 0.132 to
0.366 pF and took its path from +1.863 to −1.953 ns. A last functional
session therefore repairs design rules and setup, to a 0.2 ns margin, on the
routes that detailed routing follows. Sessions that load both corners give the
divided readout clocks the wrong corner's latency up to the divider, so
paths into ``clk_rd`` and ``clk_rd_port`` are left out of repair there. The
hold of the port registers' data, scan and reset inputs is set instead in
sessions with one corner loaded, once at the slow corner and once at the
fast one. The nets from each reset synchronizer to
the root of its buffer tree are held untouched during hold repair, so that
delay for one branch never lands on the trunk that every register shares.

After detailed routing the eco stage repairs on the extracted wires of the
routed chip, in a way that keeps every net it need not change, so that each
step sees extracted parasitics. Shift-mode hold is set first, in a session
with the fast corner alone, by a delay cell beside each pin short of 0.05 ns.
Cells on failing paths are then sized up without new buffers. Last, each
output whose edge exceeds 1.5 ns on a path within 0.3 ns of failing, or
which drives a design-rule miss, is sized up about four times where the
library has the size, or else gets an ``sg13g2_buf_8`` beside it. A register
output that misses a design rule keeps its loads within 150 µm, whose hold is
short, and drives the others through an ``sg13g2_buf_8`` beside it. A driver is
left alone where its hold slack at either corner would not cover the stage
delay that the change removes. The nets whose cells changed or moved are
then routed again from an incremental global route.

Verification
============

The model in ``model/tbc_model.py`` follows the formats above bit for bit
and is strobe-sequential: it has no pipeline latency, and a clear, readout
or MBIST completes at once. ``model/gen_cases.py`` writes the cases in
``tests/cases`` (see their ``README.rst``) and checks that each exercises
what it is meant to. The model tests run with
``python3 -m unittest model.test_model`` from the repository root.

.. list-table:: Model tests
   :header-rows: 1
   :widths: 40 60

   * - test
     - checks
   * - ``test_dr2_no_drift``
     - 2^20 strobes at M = 66, N = 511: t equals n·D modulo Nf at every strobe, returns to 0 every 261,632 strobes, the bins repeat with that period, and with phase noise t carries M·(e_n − e_0) only
   * - ``test_dr10_steps_track_true_time``
     - 2^20 strobes 511.3 cycles apart at M = 66, N = 511 with F and D as the host settings give them: t stays within M LSBs of the true time, off by exactly M·(e_n − e_0). With the true advance rounded on its own as D, t is a whole bin behind by strobe 629, with no slip
   * - ``test_dr9_angle_error``
     - CORDIC angle error within the bound above, and below 6 LSB at full scale
   * - ``test_dr1_low_negative_residual_near_zero``
     - D of 0.004 units with negative residuals at t near 0: t folds to just below Nf (bin 4,095) and equals the exact modulo over 5,000 strobes
   * - ``test_dr1_high_positive_residual``
     - D 0.004 units below N with positive residuals
   * - ``test_dr1_advance_beyond_period``
     - an advance of 1,030.8 cycles on a 1,023.5-cycle period tracks the true pattern position within 1 LSB of phase
   * - ``test_first_strobe_and_slip_limit``
     - restart on the first strobe, a residual equal to the limit is no slip
   * - ``test_dr11_arm_with_smaller_period``
     - an acquisition over N = 65,535 that leaves t near 60,000 units, then an arm with M = 66, N = 511 and D = 510 units: every accumulated strobe has t in [0, Nf) and the bin of that t, from t = 0 on. Had t been carried over the arm, it would have stayed above Nf for all 2,000 strobes
   * - ``test_bin_mapping_bound``
     - the bound and rounding of the bin mapping for 312 periods
   * - ``test_store_saturation``
     - a hit on a full count leaves the word unchanged, sets SATURATED and counts as accepted
   * - ``test_moments_window``
     - window, snapshot and the 48-bit read-back
   * - ``test_cases_current``
     - the committed cases equal what the model generates

The self-checking top-level testbench is written from this specification and
the interface by someone other than the RTL's author. Its runs and the
sign-off checks that cover the design review are listed in
*Prairie-TBC design review*.

Release 1.1: automatic moment snapshots
=======================================

Release 1.1 lets the chip close each moment window itself and hold the
result until the host has read it. The registers and outcomes are given in
*Prairie-TBC interface* (Automatic moment snapshots). Release 1.0 is frozen:
its RTL, constraints and flow stay as they are, and ``make`` still rebuilds
its database. Release 1.1 is an ECO on that database.

Moments unit
------------

The snapshot enable ``take`` is the manual snapshot of 1.0
(``snapshot_product``) or the registered automatic one (``auto_take``), and
it replaces ``snapshot_product`` wherever 1.0 used it. ``auto_take`` is
decided one cycle ahead from the values that the count, MOMENT_WINDOW,
AUTO_SNAPSHOT and MOMENTS_READY will hold in the next cycle, so the
snapshot lands in the first cycle in which the window is full and the wide
enable still starts from a register. The count's next value is the
accumulator's next state, and the registers unit gives the next values of
AUTO_SNAPSHOT and MOMENT_WINDOW from its write decode. MOMENTS_READY is set
by ``take`` and cleared by the MOMENTS_ACK pulse, with ``take`` winning, and
it sits on the acquisition reset, so the soft reset clears it. A strobe that
the accept stage passes in the cycle of an automatic snapshot goes into the
new window, as with a manual one.

ECO method
----------

The RTL and test change is the patch ``eco/eco1/release-1.1.patch``, which
``make`` applies to a copy of the RTL, testbench, model and tests under
``build/prairie_tbc_eco1/source``. The patched RTL is synthesized with the
1.0 synthesis script and settings, and that netlist is what the ECO's
sign-off compares the final database with.

The netlist change is written as a small module, ``eco/eco1/patch.sv``,
whose inputs are nets that the 1.0 database already has: register outputs,
the SPI write address and data, and the old D nets of the registers whose
next state changes. The patch forms the count's next value itself, as the
count plus an accepted strobe. The count registers' own next-state nets wait
for the snapshot enable's fanout to 528 registers, about 5.3 ns at the slow
corner, and a compare behind them missed setup by 1.8 ns (run eco1-6). The
two agree whenever the automatic snapshot can be taken, since a snapshot
sets the ready flag that blocks the next one.

The count and the count plus one are compared with the window register and
with the SPI write data side by side, and the write decode only selects
between the two results, so the decode's path from the south strip carries
no compare behind it. The compares are trees of greater and equal pairs. The
count plus one reaches the window if the count already does and does not
wrap, or if it equals the window, which holds where every bit of the count
differs from the window's exactly where a carry would arrive. Neither needs a
carry chain. Compared after the select with ripple compares, the decision
missed setup by 1.754 ns (run eco1-9). The patch is mapped by ABC for delay
with a quarter of the clock period, with the design's cells, and inserted by
``eco/eco1/insert.tcl``, which finds every object by its register name.

- A register whose next state changes (``rd_data[0]``, ``rd_data[1]``,
  ``rd_data[8]`` and the moments' ``accept``) keeps its cell, name and
  place. Only its D pin moves to the patch, whose cone takes the old D net as
  an input through one kit gate placed beside the register. The old next
  states of ``rd_data`` and ``accept`` already use their paths' time,
  including the shift-mode hold cells on the read-back, and a cone of two
  gates there cost 0.47 ns (run eco1-6). ``snapshot_product`` drove only
  the first buffer of the 1.0 enable tree, apart from the scan
  path. ``take`` is a kit OR gate placed in that buffer's sites, and drives
  the buffer's net in its place. The buffer is then dead and is removed,
  the one exception of the frozen table. With the gate ahead of the buffer,
  the two took 0.59 ns and the path from ``auto_take`` missed setup by
  0.060 ns (run clean-8).
- The four new registers (``auto_snapshot``, ``moments_ack``, the moments'
  ``ready`` and ``auto_take``) are scan flops of the same cell as their
  neighbour in the same always block, and each goes into the chain ahead of
  that neighbour. Their clock, reset and scan enable pins join the trees
  that feed the neighbour's pins, on the nearest net of each tree that has
  room under the fanout limit of 8, and for the clock only on leaf nets.
- The decode of the read address reads seven copies of ``read_address``,
  loaded from the same next-state nets. The read multiplexer's worst path
  starts at ``read_address`` with 0.015 ns to spare, and any load on those
  outputs took it below 0. The copies take leaves of ``rd_data[10]``'s
  clock tree with room, nearest that register, which the path captures, and
  form one run of the chain ahead of ``auto_snapshot``.
- The ``scan_en`` pad drives the scan enable tree through one
  ``sg13g2_buf_8``. An ``sg13g2_and2_1`` of ``scan_en`` and ``test_mode``
  (from the ``test_mode`` pad's net) is placed beside that buffer and drives
  its input, so every SCE pin, the new registers' included, and the test
  enables of the bank capture gates see ``scan_en`` only in test mode. The
  1.1 RTL gives the capture gates' test enable the same AND. Case analysis
  holds the gate's output at 0 in the functional mode (from ``test_mode``)
  and at 1 in the shift mode, so in both modes its SCE loads are constant
  and no timing path runs through it.
- Every tap on a net that keeps its 1.0 loads goes through a
  ``sg13g2_buf_1`` beside the net's driver, so that the 1.0 paths see one
  more pin and no new wire. Trial eco1-16 merged the buffers whose drivers
  had room, to save their nets, and its routing left shorts between the 1.0
  nets that then ran to the patch, so every tap keeps its buffer.
- A patch cell is placed where its nets pull it: each net towards the mean
  of its other pins, a 1.0 net towards its driver, and the SPI write data,
  address and window nets, which change only on a register write, with a
  quarter of the weight. A new cell takes the nearest run of fill cells in a
  row that is wide enough for it. The fill cells under it are taken out, no
  other cell moves, and fill is drawn again in the sites left over after
  routing.
- Once every new net has a global route, the resizer repairs design rules
  and setup of the patch on global-routing parasitics to a margin of
  0.3 ns, with every 1.0 cell and net held. The global router takes patch
  nets around the 1.0 wires at up to four times their half perimeter, and on
  placement parasitics the decision read 3.3 ns better than on the routed
  wires (run eco1-10). Cells that the resizer sizes or adds are placed in
  fill again, and the round repeats until nothing changes.

The nets whose cells changed are routed again incrementally, with the
antenna rounds of 1.0. Repair then runs on the extracted wires in four
sessions of one mode and one corner each. It may size ECO cells and the new
registers for setup. In the functional session at the slow corner, no 1.0
cell may change, so a driver gets a ``sg13g2_buf_4`` beside it when its edge
is within a tenth of the 2.507 ns slew limit or over it. The ECO's wires
beside 1.0 nets add coupling, which took the soft reset's decode gate from
2.49 ns to 2.66 ns (run eco1-11) and the unwrap's ``time_next[25]`` gate from
2.46 ns to 2.64 ns (run scan-enable-2). On each failing setup path, the stage
with the largest delay among the gates whose edge reaches 0.5 ns gets the
same buffer, where its hold slack covers that delay. In that session the
driver still carries the extracted load of its old wire, so the slack that
it reports after the buffers is no measure of them. The final stage's
extraction is.
Hold delay cells go at the first ECO cell on a failing path, so that the 1.0
paths through the same endpoint keep their delay. The nets that repair
changed are routed again. The repaired database is read from DEF and keeps no
guides, so in every pass of that routing the changed nets and the held nets
released after a pass lose their wires and take their guides from a global
route, which routes only the nets without wires. The final stage writes the database and the
timing of each mode and corner in a session of its own, as the sign-off
times them. With both corners loaded, 1.0's final report shows the readout
outputs at −4.72 ns against ``clk_rd``, where the sign-off measures
+0.197 ns. The GDS is streamed, sealed and filled as for 1.0.

Netlist change
--------------

The figures are those of ECO run eco1-12, which the frozen check of its
sign-off counted as given below. Run clean-9 gave the same database and
figures.

.. list-table:: Netlist change of run eco1-12
   :header-rows: 1
   :widths: 30 12 58

   * - cells
     - count
     - placed
   * - new registers
     - 4
     - in the nearest free run to the neighbour whose clock tree they share
   * - copies of ``read_address``
     - 7
     - near ``rd_data[10]``, on leaves of its clock tree
   * - patch gates
     - 328
     - where their nets pull them, the five last gates beside their loads
   * - tap buffers
     - 84
     - beside the driver of the tapped net
   * - resizer buffers
     - 1
     - in the nearest free run
   * - design-rule and slow-stage buffers
     - 2
     - beside the 1.0 driver
   * - hold delay cells
     - 2
     - at the first ECO gate on the failing path
   * - 1.0 cells removed
     - 1
     - the first buffer of the snapshot enable's tree, dead once ``take``
       drives its net
   * - 1.0 cells moved
     - 0
     -
   * - fill cells taken out
     - 711
     - not counted by the frozen check, drawn again after routing

The frozen check counted 428 cells added, one removed, none resized or
moved, and 1,027 nets rerouted: 427 new nets and 600 1.0 nets, 50 of them
clock nets, whose pins changed or whose wires the detailed router moved to
make room.

The first complete ECO trial (run eco1-2) added 241 cells and rerouted 117
nets, and the configuration's goals are twice those figures: at most 482
cells added and 234 nets rerouted, and no cell moved. That trial's new nets
were left unrouted by the fault that the sign-off found in run eco1-5, so its
117 counted none of them. Every routed ECO since adds a new net for each new
cell, and the 241 new nets of eco1-2's own patch already exceed 234, so the
goal stays unmet in ``signoff/pending``.

From commit 998cf61 the route and eco stages hold every 1.0 wire while the
changed nets are routed. The changed nets get guides from an incremental
global route that counts the 1.0 routes, and a session read from DEF turns
every other net into a special net of its own shapes, which the detailed
router cannot move. Held nets that the violations name after eight
iterations are released and routed with the changed nets in the next pass,
up to five passes. Trial eco1-13 released 298 held nets and rerouted 841
nets in all, against 1,027 in run clean-9, with setup at +0.0005 ns. Runs
clean-10 (commit a1cea18) and clean-11 (commit e3ed841) gave the same
figures from an empty build folder.

Trials eco1-14 and eco1-15 placed new cells where the held wires leave
their pins reachable: a place counted as 60 um nearer where no Metal1 shape
or Via1 landing of another net lies over the cell and every signal pin has a
gap between other nets' Metal2 shapes for its Via1. In eco1-15 the first
routing pass left 305 violations where eco1-13 left 1,055, 136 held nets
were released, and 690 nets were rerouted. Its whole sign-off run found one
tap buffer's output at 304.8 fF against the limit of 300 fF, whose net the
rule had taken from 772 um to 1,325 um, so the rule was not kept. Trial eco1-16 also
merged tap buffers, as given above. With the held wires, these are the three
attempts on the goal, which stays unmet, and ``signoff/pending`` gives 690
as its best figure.

Functional setup at the slow corner is +0.036 ns in run scan-enable-2, on the
1.0 read multiplexer's path from ``read_address[4]`` into ``rd_data[5]``,
which has +0.342 ns in 1.0. Route-stage passes that release held 1.0 wires
beside the new read-back cells lay them again heavier: in runs eco1-13,
clean-10 and clean-11 four nets of that path gained 5 to 16 fF and left
+0.0005 ns (record clean-11), and in scan-enable-2 the path into
``rd_data[10]`` read -0.133 ns before repair, with two of its nets 6 and 7 fF
heavier. The buffer that repair puts after that path's slowest stage
recovered it (record scan-enable-2).
The
path from ``auto_take`` through ``take`` into the 1.0 enable tree, which
missed by 0.060 ns in run clean-8, lost the tree's first buffer
(record eco1-12). The earlier approaches on the snapshot path are in records
eco1-8, eco1-10 and eco1-11.
