Runs
====

One row per run that decided something. Slack is the worst of every clock at the slow corner in
functional mode, with estimated wires unless the stage says otherwise, and hold is at the fast
corner. The RTL column gives the commit of the inputs; the runs from placement 3 on used RTL edits
that had not been committed yet, named here by the first digits of their diff.

=========  ===============  ========  =========  ========  ========  =====  ============  =====================
run        stage reached    WNS (ns)  TNS (ns)   hold      overflow  DRC    area (um2)    inputs
=========  ===============  ========  =========  ========  ========  =====  ============  =====================
place-1    placement        -3.939    -222.75    -0.189    -         -      1,875,239     e526d51
place-2    placement        -3.807    -38.11     0.109     -         -      1,868,208     e526d51
cts-1      tree, stopped    -         -          -         -         -      -             e526d51
place-3    placement        -3.811    -49.64     0.114     -         -      1,893,577     e526d51 + 31fd975d
cts-2      tree, stopped    -         -          -         -         -      -             e526d51 + 31fd975d
cts-3      tree and repair  -4.981    -46.0      -1.937    -         -      -             e526d51 + RTL edits
place-4    placement        -3.817    -32.84     0.110     -         -      1,901,225     af63e48
=========  ===============  ========  =========  ========  ========  =====  ============  =====================

In every placement row the worst slack is the readout port (rd_data against clk_rd), which is timed
with ideal clocks until the tree is built. The core clock's own worst slack was -3.530, -0.826 and
-0.909 ns in placements 1, 2 and 3, and +0.451 ns in placement 4.
