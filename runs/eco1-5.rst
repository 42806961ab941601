ECO1 5: copies on the capture leaf, and 239 nets left unrouted
==============================================================

The copies of ``read_address`` took the clock leaf of ``rd_data[10]``, and every timing target of the
flow's own final reports was met in one-corner sessions:

.. code-block:: text

   final_func_slow: setup wns 0.044 ns tns 0.00 ns, hold wns 0.270 ns
   final_func_fast: setup wns 1.112 ns tns 0.00 ns, hold wns 0.066 ns
   final_shift_slow: setup wns 13.915 ns tns 0.00 ns, hold wns 0.145 ns
   final_shift_fast: setup wns 17.667 ns tns 0.00 ns, hold wns 0.050 ns

The whole sign-off run of the ECO configuration was stopped after 16 checks, because its routing check
found the new nets open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 336 s
         fail slow_1p08V_125C: 241 of 50053 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   13 of 19 items passed, 337 s
   OPEN  routing      4 of 6 items passed, 449 s
         fail opens: 241 of 50120 signal nets open: eco1_take (eco1_take_sg13g2_inv_1_Y/Y on Metal1 ...

The insertion made its nets in one session and routed them in the next. The incremental global router
takes only the nets that change inside its own session, so these nets got no guide, and the detailed
router, which keeps the 1.0 wires and routes by guides, left them unrouted without a message. The
flow's timing treated them as wires of no length, which is why its figures above looked met. The
sign-off counted 241 open nets, and each one that it named was a new net of the ECO. The insertion and each repair session now make their changes inside an
incremental global route, whose guides the database keeps, and the routing stage reconnects the
changed nets pin by pin in its own session. A check of the inserted database found guides on all 239
new nets.

Checks of this run that passed before it was stopped: lock, design, size, structure, frozen (0 moved),
crossings, antenna, placement, bench, corners, slack, coverage and grid. The project's own checks on
its final database passed (shift simulation through every chain, reset simulation, memory BIST with
ID 0x54424302, measurements, clock check at insertion 2.968 ns and skew 0.489 ns, and the floorplan
check), but they read the netlist and the placement, not the wires.
