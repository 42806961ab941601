ECO1 4: copies of read_address in one run of the chain
======================================================

The seven copies formed one run of the chain ahead of AUTO_SNAPSHOT, on the clock leaf of their
originals. Setup on the read multiplexer's path came back to −0.019 ns. The ``read_address[6]`` output
now carried the 1.0 load (0.010 pF), but its clock arrived 0.015 ns later (3.193 against 3.178 ns) with
an edge of 0.051 ns against 0.036 ns, from the seven extra clock pins on that leaf. The copies then
took the leaf of ``rd_data[10]``, the register that the path captures, where the same load delays the
capture instead of the launch.

.. code-block:: text

   func_slow before: setup wns -0.019 ns tns -0.02 ns, hold wns 0.270 ns tns 0.00 ns
