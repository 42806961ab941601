# Wire parasitics fitted by least squares to the sign-off's extraction of run route-1 (9,399 routed
# nets, length on each layer against wire capacitance and resistance). Metal2 to Metal5 extract at
# 0.44 ohm/um and 0.18 to 0.23 fF/um at the slow corner, and every Via1 to Via4 cut at 20 ohm. The
# platform's figures give Metal5 0.086 fF/um and the cuts 2 ohm, so long Metal5 routes read less
# than half their load until extraction and were never repaired.
proc apply_wire_rc {corners} {
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0e-3
  }

  # the sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one
  set scales {slow 1.12 fast 0.88}
  foreach corner $corners {
    set scale [dict get $scales $corner]
    foreach layer {Metal2 Metal3 Metal4 Metal5} capacitance {1.612e-4 1.747e-4 1.862e-4 2.074e-4} {
      set_layer_rc -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $scale}] -corner $corner
    }

    # Placement estimates follow the shortest tree, which misses the detours around the banks, so
    # the mean over the layers (0.183 fF/um typical) is raised by a tenth.
    set_wire_rc -signal -resistance 5.0e-4 -capacitance [expr {2.0e-4 * $scale}] -corner $corner
    set_wire_rc -clock -resistance 5.0e-4 -capacitance [expr {2.0e-4 * $scale}] -corner $corner
  }
}
