Handoff 1: the views for integration and test
=============================================

``make handoff`` writes the views that chip integration and test receive into ``build/handoff/``
(``HANDOFF``), from the final database and GDS of ``BUILD`` and the sign-off's IR reports under
``build/signoff/`` (``SIGNOFF_OUT``), and reads each view back with a tool. The stages are not
prerequisites of the target. It stops at once when the final database or the GDS is missing, or when
the GDS is older than the database.

==============================  =======================================================================
file                            made by
==============================  =======================================================================
``prairie_tbc.gds``             copy of the sealed and filled GDS of the gds stage
``prairie_tbc.lef``             ``write_abstract_lef -bloat_occupied_layers``
``prairie_tbc_<corner>.lib``    ``write_timing_model``, functional constraints, one corner a session
``prairie_tbc.v``, ``_pg.v``    ``write_verilog``, without and with ``-include_pwr_gnd``
``prairie_tbc_<corner>.spef``   the final stage's slow and fast files, typical extracted again
``prairie_tbc_<mode>.sdc``      ``write_sdc`` after the final database and the mode's constraints
``pins.csv``                    the pin description of ``tests/chains.tcl``, with pad, order and uses
``chains.txt``                  the chain trace of ``tests/chains.tcl``, with every flop in shift order
``ir.txt``, ``ir/``             power and IR items of the sign-off's func and shift reports
``shift_sim.log``               ``tests/shift_sim/run.sh`` on the final database
``bist_sim.log``                ``tests/bist_sim/run.sh`` on the final database
``manifest.txt``                SHA-256 of every view, the database and the GDS
==============================  =======================================================================

The kit's extraction rules hold one process corner, and the flow takes slow and fast as that
extraction with capacitance scaled by 1.12 and 0.88. The typical parasitics are the same extraction
unscaled, made again from the final database in the typical session. Its scaled copies were checked
to equal the final stage's slow and fast files, so the three corners rest on one extraction.

Runs
----

The target was run on two builds. The first is clean-3's final stage with a GDS made in a folder of
this run by the Makefile's metal fill and ``flow/fill.py`` steps from clean-3's sealed layout, since
that session's fill step had been stopped. The second is the build of signoff-4, whose sign-off output
under ``build/signoff/`` judged the same database (SHA-256 ``db682ad3...``).

============  ===========================  =============================
check         clean-3                      signoff-4
============  ===========================  =============================
gds           pass, 2,880 x 2,170 um       pass
lef           pass, 64 pins on 76 shapes   pass
liberty (3)   pass                         pass
netlist (2)   pass, 111,783 instances      pass, 111,680 instances
spef slow     -0.0380 / +0.1642 ns         +0.0587 / +0.1980 ns
spef typical  +0.8979 / +0.0695 ns         +0.9047 / +0.1194 ns
spef fast     +1.1730 / +0.0182 ns         +1.1568 / +0.0566 ns
sdc (2)       pass, 5 clocks in each mode  pass
pins          pass, 76 pads                pass
chains        pass, 8 chains, 5,007 flops  pass
ir            fail, no IR report of it     pass, 0.46% worst (VSS, func)
sims          pass                         pass
manifest      pass                         pass
run time      633 s                        578 s
============  ===========================  =============================

The SPEF rows give worst setup and hold slack, functional mode, as OpenSTA finds them on the handoff
netlist, parasitics and constraints. Each equals to 0.1 ps what the handoff session found on the final
database, and clean-3's slow setup is the -0.038 ns of record clean-3. No sign-off IR run exists for
clean-3's database, so its IR view fails. In the clean-3 run the four OpenROAD sessions took 204 s, the
shift simulation 86 s, the memory BIST simulation 226 s (Verilator's build 221 s, 157 us simulated in
0.6 s) and the checks 108 s.

.. code-block:: text

   ID 0x54424301
   MBIST_RESULT 0x00000003, DONE seen 96.0 us after the command (9 polls)
   bank 0: passed
   ...
   memory BIST: passed, 8 banks

Checks on bad inputs
--------------------

Each check was run once on a copy of clean-3's handoff folder with one view spoiled.

========  ======================================================  =====================================================
check     bad input                                               result
========  ======================================================  =====================================================
gds       clean-3's sealed GDS before fill                        FAIL no Metal1 fill, no Activ fill
lef       SIZE 2880 BY 2100                                       FAIL macro size differs from the die
liberty   the timing groups of ``spi_miso`` removed (slow)        FAIL no arc on spi_miso
netlist   one ``sg13g2_fill_1`` removed, plain netlist as pg      FAIL 111782 instances; 60 ports, 5 pins on VDD
spef      ``*C_UNIT 1 PF`` in the slow file                       FAIL slack differs (setup +0.1697 against -0.0380 ns)
spef      one capacitance doubled in the re-extraction for fast   FAIL the extraction scaled for fast differs
sdc       a clock source pin misspelt (func), ``clk_shift_g3``    FAIL at the line (strict get_pins), and STA-0101
          left out (shift)                                        warnings on clk_shift_g3
pins      the ``test_mode`` row removed                           FAIL 75 pads, and five more findings
chains    two neighbours in chain 3 swapped                       FAIL SCD of i_input[4] comes from q_input[0] Q
ir        signoff-4's sign-off reports with clean-3's database    FAIL judged another database
sims      the stuck-bit BIST log, 630-flop chains logged at 629   FAIL bank 5 word 100; chain 2 not found at 630 flops
manifest  a line added to the func SDC after the manifest         FAIL differs from its manifest entry
========  ======================================================  =====================================================

The memory BIST bench was also built with ``-DSTUCK_WORD=100 -DSTUCK_BIT=17``, which holds bit 17 of
word 100 of bank 5 at 0 after every clock. The MBIST found it and the bench failed:

.. code-block:: text

   FAIL bank 5: BANK_FAIL 1, first failing word 100 (MBIST_FAIL_ADDR5 0x00000064)
   FAIL MBIST_RESULT.PASS is 0 (MBIST_RESULT 0x00002001)
   memory BIST: failed, 2 findings

The target also stopped as meant on a build folder without a GDS and on one whose GDS was older than
its final database.

Limits
------

The timing models carry no arc for ``rd_valid`` and ``rd_data[7:0]``. Their port registers launch on
``clk_rd_port``, which is generated on the port clock mux, an internal pin, and ``write_timing_model``
relates arcs to clocks defined on ports only. The model gives ``rd_clk`` two arcs against itself, which
OpenSTA reads with warning STA-1212, and the four supplies as plain inputs. The Liberty check allows
these, and the readout port must be timed with the netlist, parasitics and constraints. The models
were read and their pins and arcs counted, but not compared with the chip's own timing.

The GDS check covers the top cell, its size, the seal ring and fill. DRC and LVS stay with the
sign-off. The LEF was read by OpenROAD, not used in a floorplan. The functional and test uses in the
pin list are written from *Prairie-TBC interface*, apart from the scan pins, which come from the chain
trace.

``make signoff`` was not run. Its new ``handoff`` step leaves a log and a status in
``build/signoff_logs/``, and the summary does not list it.
