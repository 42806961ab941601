Sign-off 2: the routed chip of route 2
======================================

``signoff run signoff/prairie_tbc.toml -j 11 --record`` on the sealed and filled chip of route 2
(commit 7ce674a's flow, the final stage reading the routed chip as commit 53c1aef has it), with the
crossing entries of commit f8b6c93 and the extra DRC rules left out as at a release. It took
40 minutes, most of it in DRC and LVS. The run ends:

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 24 passed; failed: antenna; open: routing,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============  ======  =====================================================================
check          result  figure or cause
=============  ======  =====================================================================
antenna        fail    no violation; the pending row of signoff-1 was still listed
crossings      pass    18 of 18
slack          open    setup -0.601 ns (62 endpoints); hold -0.875 ns slow, -0.549 ns
                       typical, -0.387 ns fast (9 endpoints)
electrical     open    slow corner: 77 slew and 28 capacitance pins over; fanout met
clocks         open    shift-mode port register skew 1.922 ns slow, 1.219 ns typical
routing        open    ``tool:`` the ports' own pins on TopMetal2 over the bond pads
drc            pass    3 of 3; 844 Pad.fR markers inside the bond pads noted, not counted
lvs            pass    24 of 24
ir             pass    0.41% VDD, 0.45% VSS (4.96 and 5.45 mV) at 67.3 mW
others         pass    lock, design, size, structure, placement, bench, grid, coverage,
                       macros, parasitics, equiv, corners, constrained, exceptions, sdc,
                       power, gatesim, mutants, rtl, goals
=============  ======  =====================================================================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.60138 ns (at least 0), u_core.u_store.u_bank0.select$_DFF_PN0_/Q
        to u_core.u_store.rec_data[36]$_DFFE_PN0P_/D; 62 of 11233 endpoints miss, by 21.4 ns in all
   fail hold/func/slow_1p08V_125C: -0.87526 ns (at least 0), u_core.u_readout.shift_data[15]$_DFFE_PN0P_/Q
        to u_core.u_readout.rd_data[7]$_DFF_PN0_/SCD; 9 of 10967 endpoints miss, by 7.403 ns in all
   fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_core.u_store.bank_din[13]_sg13g2_nor2_1_Y/Y
        606.7 fF (at most 300)

Of the 62 setup misses (one corner loaded, final database and the flow's slow extraction, which
gives the same worst slack), 43 end at the store's read record ``rec_data``, 11 in the moments unit,
4 on the register read word and 4 elsewhere. The path of the worst one runs from bank 0's select
register through the pair multiplexer in the channel (an ``sg13g2_nand2_2`` driving about 0.4 pF to
the spine) to ``rec_data`` beside the readout.

The hold misses are the readout port registers' scan inputs. Their data and reset pins were set in a
session with the fast corner alone, but the scan input was not among them, and the sessions with both
corners leave every path into the divided clock out of repair. The misses are larger at the slow
corner (-0.875 ns) than at the fast one (-0.387 ns), and the step had looked at the fast corner only.
Commit c233886 adds the scan input and runs the step once at each corner.

The shift workload's IR case on the same database (``make ir-shift``) passes: 55.8 mW, drop 0.200%
VDD and 0.201% VSS. The project's own checks on the final database pass: shift simulation through
every chain (615 to 631 shifts, 1,326 to 1,342 bits), the four-state reset simulation, utilization
and chain balance (61.6% of the free core after routing, chains within 2.6%) and the clock check
after extraction (insertion 3.248 ns, skew 0.457 ns).
