History of the closure
======================

This page keeps the account of how the sign-off figures moved between runs, which the README gave
before the hand-off. Each figure names its run, and the records in this folder give the tool's own
lines.

The fourth whole sign-off run (record signoff-4, commit ac30b3c) ended
SIGNOFF OPEN with 26 checks passed, setup and hold in both modes at every corner among them
(setup +0.059 ns, hold +0.047 ns), with DRC, LVS, antennas and IR drop. Three stayed open: 11 slew
and 3 capacitance pins are over at the slow corner, the shift-mode port register spread conflicts
with the staggered shift clocks as the shift constraints state them, and the routing layer check
counts the ports' own pins on the bond pads (a ``tool:`` row).

Against signoff-3, setup went from -0.188 ns on 2 endpoints to met, and the design-rule misses from
14 slew and 4 capacitance pins to 11 and 3. The gain came from a second round of the eco stage on the
extraction of the first round's result (record eco-5), with edges from 1.0 ns within 0.1 ns of
failing and register outputs taken in. The eco stage keeps every net that it need not change, so
that repair sees the extracted parasitics: it sets shift-mode hold in a session with the fast corner
alone, sizes cells, and puts a buffer beside each weak driver whose slow edge sets a failing path or
a design-rule miss, where hold allows it; the router then takes the changed nets again.

Commit ad57a65, merged after signoff-4, gives each staggered shift group its own generated clock
(``clk_shift_g0`` to ``clk_shift_g3``) and runs the flow's shift-mode sessions one corner at a time,
since with both corners loaded the generated clocks take the other corner's latency. Its flow was
run in a clean clone through the final stage (record clean-3), where the sign-off's clocks check
passed at every corner (port register spread 0.228 ns within each group clock), but the changed
chip missed setup by 0.038 ns on 2 endpoints (the moments unit's IQ product again) and had 8 slew
and 2 capacitance pins over. The whole sign-off step of that run had not finished when the session
ended.

Earlier gains came from the eco stage's first round (record eco-2), the readout port registers' hold
step run once at each corner (record route-3), wire parasitics fitted to the sign-off's own
extraction (the platform's values put Metal5 at 0.086 fF/um against 0.232 fF/um extracted, run
cts-10), repair on the routed wires after global routing (run gr-3), and antenna diodes placed by the
router in rounds before fill (run route-2).

The RTL was frozen at commit af63e48 until commit 73dd1c2, which registers the moments unit's
products as digit products after the slack reports of clean-3 and earlier runs. The outline that 53%
utilization gives is derived in *Prairie-TBC specification* (Chip and floorplan, Core).
