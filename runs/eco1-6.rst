ECO1 6: the new nets routed, and two paths that the routes exposed
===================================================================

With the changes made inside an incremental global route, every new net was routed, and the
functional setup at the slow corner showed what the wires cost:

.. code-block:: text

   func_slow before: setup wns -1.845 ns tns -3.55 ns, hold wns 0.270 ns tns 0.00 ns
   u_core.u_moments.auto_take$_DFF_PN0_ u_core.u_moments.accept$_DFF_PN0_ -1.845
   u_core.u_moments.auto_take$_DFF_PN0_ u_core.u_moments.auto_take$_DFF_PN0_ -1.320
   u_core.u_registers.read_address[6]$_DFFE_PN0P_ u_core.u_registers.rd_data[1]$_DFFE_PN0P_ -0.264
   func_slow after: setup wns -1.606 ns tns -2.81 ns, hold wns 0.270 ns tns 0.00 ns
   [ERROR DPL-0033] detailed placement checks failed.

The worst path ran from ``auto_take`` through the snapshot enable and its buffer tree of 1.0 (5.3 ns
to the count registers' next-state nets), then through the patch's compare into ``accept`` and
``auto_take``. The patch now forms the count's next value from the count registers' outputs and the
accept register, which is the same value whenever the automatic snapshot can be taken. The read-back
path into ``rd_data[1]`` lost 0.47 ns in two patch gates after the last shift-mode hold cell of 1.0.
Each changed next state now passes through one kit gate named in the patch and placed beside its
register. Sizing took the patch cells up to 16 times their drive in place, and the placement check
then found 13 overlaps and stopped the run. A sized cell now takes a free run of sites again.
