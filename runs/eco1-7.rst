ECO1 7: the count's next value in the patch, one gate before each changed register
===================================================================================

.. code-block:: text

   patch cells: 284
   cells added: 357
   func_slow before: setup wns -1.922 ns tns -3.60 ns, hold wns 0.270 ns tns 0.00 ns
   u_core.u_registers.u_wr_sync.q$_DFF_PN0_ u_core.u_moments.auto_take$_DFF_PN0_ -1.922
   u_core.u_registers.u_wr_sync.q$_DFF_PN0_ u_core.u_moments.accept$_DFF_PN0_ -1.661
   u_core.u_registers.read_address[6]$_DFFE_PN0P_ u_core.u_registers.rd_data[10]$_DFFE_PN0P_ -0.019
   func_slow after: setup wns -0.690 ns tns -1.10 ns, hold wns 0.270 ns tns 0.00 ns

The paths through the snapshot enable's tree and the two-gate cone before ``rd_data[1]`` were gone,
and no sized cell overlapped. The worst path now started at the write request's synchronizer and
took the 1.0 write decode to the window registers' next-state nets (8.8 ns after the clock edge at
``moment_window[8]``, through the decode's fanout to every setting), then the patch's window compare
into ``auto_take`` and ``accept``. The patch now decodes the window's next value itself from the write
request, the SPI holding registers and the window registers. Those holding registers' loads in the
core are timed against the 16 ns SPI crossing budget, so their taps take no buffer.

The read multiplexer's path of 1.0 into ``rd_data[10]`` had −0.019 ns. Stage by stage against the 1.0
database, the gates after its NOR stage were 0.005 to 0.020 ns slower each (0.651 to 0.677 ns at the
NOR, 0.810 to 0.822 ns at the second hold cell), 0.07 ns in all, while the copies' clock load delayed
its capture by 0.03 ns. The cells and pins of the path are those of 1.0, which points to new wires beside
its nets, through their coupling in the extraction. That was not checked net by net.
