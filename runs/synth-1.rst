Synthesis 1: cell count and CORDIC_ITERATIONS
==============================================

The first synthesis of the full RTL (commit e526d51, CORDIC_ITERATIONS = 16) and the synthesis of the
re-timed RTL (commit af63e48, CORDIC_ITERATIONS = 12) counted these logic cells per unit, buffers and
tie cells left out, from the flow's synth_cells.txt:

=================  ============  =========  ============  =========
unit               cells, 16 it  flops      cells, 12 it  flops
=================  ============  =========  ============  =========
tbc_input_fifo     4,041         729        4,041         729
tbc_iq_correct     4,744         260        4,832         260
tbc_moments        6,126         652        7,078         714
tbc_cordic         7,132         622        6,161         873
tbc_unwrap         9,006         665        9,088         916
tbc_store          3,176         766        3,834         784
tbc_mbist          1,027         143        953           161
tbc_readout        470           77         470           77
tbc_spi_slave      387           97         387           97
tbc_registers      2,651         380        2,728         388
clocking, resets   44            7          45            7
total              38,804        4,398      39,617        5,006
=================  ============  =========  ============  =========

The plan estimated about 22,200 cells before buffers and 30,000 with them. Each CORDIC iteration is
about 250 cells here, so every legal count from 12 to 18 lies above 30,000, and 12 comes nearest.
The second column also carries the timing fixes of placement 4 (pipelined multipliers, registers
added where the CORDIC and unwrap pipelines cross scan groups), which added flops while the CORDIC
lost four iterations. The synthesis skips the generic ABC pass inside Yosys's synth, because it
turned the adders into ripple chains, and that costs about 14% of area against the default script.

The cell count is far above the plan, and it sets the floorplan's density: the plan's regions do
not hold the logic at their planned utilization (see placement 4), and global routing overflows
(global route 1). Either the logic is reduced or the outline grows at RTL freeze.
