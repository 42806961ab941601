Sign-off 1: the first whole run
===============================

``signoff run signoff/prairie_tbc.toml -j 10 --record`` on the routed, sealed and filled chip of
route 1 (commit ee4e613, plus the shift simulation's port fix of c9607d5, which the run does not
read), with the extra DRC rules left out as at a release. The run ends:

.. code-block:: text

   SIGNOFF FAIL prairie_tbc-func (not signed off): 22 passed; failed: gatesim, crossings, routing,
   antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============  ======  =====================================================================
check          result  figure or cause
=============  ======  =====================================================================
lock           pass
design         pass    14 of 14
size           pass
structure      pass
placement      pass
bench          pass    17 of 17, all 12 runs on the RTL
antenna        fail    36 nets, worst ratio 412.7 against 200
grid           pass
macros         pass
crossings      fail    51 unlisted: the merged Gray bit, the soft reset, the SPI frame enable
coverage       pass
equiv          pass
parasitics     pass
electrical     fail    slew 437, capacitance 128, fanout 37 pins at the slow corner
slack          fail    setup -3.646 ns, recovery -0.799 ns, hold -0.1025 ns at worst
corners        pass
clocks         fail    shift-mode port register skew 1.906 ns against 1.2 ns
constrained    pass
exceptions     pass
sdc            pass
routing        fail    60 nets above Metal5: the bond pads' TopMetal2 pins
power          pass    66.53 mW on the workload run
gatesim        fail    every run passes on both netlists; the old pending row had to go
ir             pass    0.491% (5.89 mV) against 1.6%
mutants        pass
rtl            pass
lvs            pass    24 of 24
drc            pass    main and density rules; 844 Pad.fR markers inside black boxes not counted
goals          pass    1,200,819 um2 of banks, 2.0 cycles per strobe
record         n/a     14 figures written to runs/signoff.csv
=============  ======  =====================================================================

The worst setup path runs from bank 1's capture registers through the pair multiplexer to the
store's read record; two cells placed in the fenced channel drive 0.404 and 0.274 pF there (2.74 and
2.02 ns), on wires that routing made longer than placement estimated, and the flow repairs nothing
after global routing. The recovery misses are the core reset's wires to the store and the
registers. The shift workload's case, run by ``make ir-shift`` on the same database, passed power and
IR: 55.42 mW, drop 0.205% on VDD and 0.208% on VSS against 1.6%. Each failing check stands in
``signoff/pending`` with its cause.
