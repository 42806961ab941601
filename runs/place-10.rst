Place 10: the moments unit's products as digit products
=======================================================

The moments unit's IQ product (``q_operand`` to ``product_iq_low``) was the worst setup path of the
routed chip in several runs: -0.188 ns in signoff-3, -0.038 ns in clean-3, and -0.226 ns already at
placement, where the multiplier's cells lie apart and single nets carry 0.2 pF with 2.5 ns edges.
The moments are sums taken once per strobe at most every other cycle, so the product could take a
register stage without changing a result.

A whole extra stage was tried first in a trial synthesis. It costs about 100 flops in scan group g1,
whose chains may grow by about 29 flops before the longest is 5% over the shortest. The cut can only
move whole unwrap stages (34 to 204 flops) or CORDIC levels between groups, and no setting of
``CORDIC_HEAD_STAGES``, ``CORDIC_SAMPLE_HEAD_STAGES``, ``UNWRAP_HEAD_STAGES`` and
``UNWRAP_TAIL_STAGES`` keeps the balance: g0 can only change by a 204-flop unwrap stage, which holds
the longest chain at 645 flops and g1 at 1,290, and the one cut that empties g1 enough leaves 2,599
flops for g2 and g3. The multiply is therefore divided between the two stages that exist (commit
73dd1c2). Each factor is split into a signed upper and an unsigned lower six-bit digit, the product
register holds the 6 x 6 digit products (four for IQ, three for each square), and the accumulator
adds them as further operands, three to the IQ sum and two to each square. Latency, snapshot and
window behaviour are unchanged, and the moments unit has 10 flops more (724).

The unit testbench gained a sweep over every pair of 17 values around the digit boundaries, which
failed on five broken copies of the RTL (wrong shift, swapped digits, a sign flip, a zeroed lower
digit, a wrong restart shift) and with the latency set to 5. The model tests, the unit testbenches,
the 12 bench runs and the sign-off's lock, design, bench, coverage and mutant checks passed
(``--only lock,design,bench,coverage,mutants``): lines 98.997% (98.989% before), branches 98.202%,
mutants 86.7% with both mutants drawn in the new code caught, and the same six survivors elsewhere
as in signoff-4.

Both RTL versions were placed with the same flow in a frozen copy of the tree:

=======================================  ==========================  ==========================
at placement, slow corner                RTL af63e48                 RTL 73dd1c2
=======================================  ==========================  ==========================
clk_core worst setup                     -0.226 ns, moments          -0.594 ns, FIFO out_sample[7]
failing clk_core endpoints, TNS          6, -0.856 ns                4, -1.396 ns
worst moments path                       -0.226 ns                   +0.080 ns
IQ digit products                        -                           +0.601 ns
sum_iq_accumulator                       -                           +0.415 ns
FIFO out_sample worst                    -0.182 ns                   -0.594 ns
logic cells, flops                       39,617, 5,007               38,785, 5,017
scan chains                              615 to 631, 2.6%            615 to 636, 3.4%
=======================================  ==========================  ==========================

The FIFO's read multiplexer (``read_binary[0]`` through the 16-entry mux, nets of 0.15 to 0.32 pF)
and the unwrap's ``high_sum[37]`` (-0.267 ns) got worse although their RTL did not change; synthesis
mapped 108 fewer cells in the I/Q correction and 44 fewer in the registers, and the placement moved.
That was not traced further here. The tree stage of run clean-4 took the whole chip to +0.063 ns.
