Route 2: routed with repair at global route, antennas repaired by the router
=============================================================================

Detailed routing of global route 3 (commit 7ce674a, eight threads) reached no violation after five
passes in about 36 minutes. The stage then checked antennas and repaired them in rounds, each
followed by an incremental routing pass, before placing fill:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5912.      (after the first pass)
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations before repair round 1: 36
   antenna violations before repair round 2: 1
   antenna violations before repair round 3: 0
   antenna violations after routing: 0
   Total wire length on LAYER Metal2 = 863308 um.
   Total wire length on LAYER Metal3 = 1464014 um.
   Total wire length on LAYER Metal4 = 756932 um.
   Total wire length on LAYER Metal5 = 1181088 um.
   Total wire length on LAYER TopMetal1 = 0 um.
   Total wire length on LAYER TopMetal2 = 0 um.

Extracted as the sign-off extracts (the eco stage's first session, both corners loaded), the core
clock's worst setup slack is now -0.601 ns, against -3.646 ns in signoff-1:

.. code-block:: text

   eco_before: setup wns -4.776 ns tns -62.67 ns, hold wns -2.902 ns
     clk_core       -0.601 ns  u_core.u_store.rec_data[36]$_DFFE_PN0P_/D
     clk_rd         -4.776 ns  rd_data[0]
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0035] Found 18 fanout violations.
   [INFO RSZ-0036] Found 29 capacitance violations.

The readout figures (``clk_rd``, and hold into ``clk_rd_port``) carry the mixed-corner latency of
the divided clock and are judged by the sign-off, one corner at a time.

The eco stage was first tried on route-1's database. With extraction in the same session, the
router refused the rewritten wires at off-grid bank and pad pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(540.24, 720.41) end=(540, 721.14), layer Metal2 on net net27
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2560.32, 1033.62) end=(2559.36, 1036.56), layer Metal3 on net rd_clk_c2p

Extraction now runs in a session of its own on a copy written before it. On route-1 the
incremental route of 2,468 changed nets then went from 17,091 violations after its first pass to
none, and left 100 antenna violations for its repair rounds; that trial was stopped there, since it
only served to prove the stage.
