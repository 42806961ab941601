{
  "top": "prairie_tbc",
  "files": [
    "rtl/tbc_synchronizer.sv",
    "rtl/tbc_reset_sync.sv",
    "rtl/tbc_clock_gate.sv",
    "rtl/tbc_clock_mux.sv",
    "rtl/tbc_test_mux.sv",
    "rtl/tbc_clocking.sv",
    "rtl/tbc_input_fifo.sv",
    "rtl/tbc_iq_correct.sv",
    "rtl/tbc_moments.sv",
    "rtl/tbc_cordic.sv",
    "rtl/tbc_unwrap.sv",
    "rtl/tbc_sram_bank.sv",
    "rtl/tbc_store.sv",
    "rtl/tbc_mbist.sv",
    "rtl/tbc_readout.sv",
    "rtl/tbc_spi_slave.sv",
    "rtl/tbc_registers.sv",
    "rtl/tbc_core.sv",
    "rtl/prairie_tbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "strobe_clk",
      "period_ns": 18.182,
      "target_ns": 18.182
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prairie_tbc_tb",
    "files": [
      "tb/prairie_tbc_tb.sv"
    ],
    "inc": [
      "tb",
      "tests"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=unwrap",
      "+test=modes",
      "+test=regmap",
      "+test=resets",
      "+test=mbist",
      "+test=overflow",
      "+test=testmode",
      "+test=moments",
      "+test=phase",
      "+test=rearm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
