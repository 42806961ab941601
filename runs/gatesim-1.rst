Gate simulation 1: bus ports kept in the synthesized netlist
=============================================================

The sign-off's gate simulation refused the synthesized netlist, because the synthesis script ran
splitnets -ports after flattening and wrote every bus port as single bits:

.. code-block:: text

   the synth netlist lacks the RTL's ports strobe_sample, strobe_i, strobe_q, rd_data

Without -ports the netlist keeps strobe_sample[13:0], strobe_i[11:0], strobe_q[11:0] and
rd_data[7:0] as buses, and the cell count is unchanged (39,617 logic cells). A run of the gatesim
check on that netlist, synthesized in a clean checkout of commit 47bfb65 with only that line
removed, gave:

.. code-block:: text

   synth/test=workload   pass   passes from seed1, seed2, seed3, ones
   ...                          (all eleven runs alike)
   synth/test=phase      pass   passes from seed1, seed2, seed3, ones
   final/build           error  files.odb: there is no file build/prairie_tbc/final/final.odb

Every bench run passes on the synthesized netlist from three random starts and from all ones. The
final netlist is not simulated, because nothing has been routed.

The change is not in the flow yet. With bus ports the floorplan stops at the first pad lookup,

.. code-block:: text

   Error: floorplan.tcl, 94 no port strobe_i[11]

because four scripts (flow/common.tcl, flow/scan.tcl, tests/chains.tcl, tests/floorplan_check.tcl)
look a port up by its escaped single-bit name. Those lookups, and the shift simulation's netlist
ports, have to take the bus names before the synthesis script can drop -ports.
