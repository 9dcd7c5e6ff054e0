{
  "top": "timc",
  "files": [
    "rtl/timc_adapt.sv",
    "rtl/timc_adapt_bus.sv",
    "rtl/timc_array.sv",
    "rtl/timc_band_filter.sv",
    "rtl/timc_booth_recoder.sv",
    "rtl/timc_booth_select.sv",
    "rtl/timc_bridge.sv",
    "rtl/timc_bridge_cfg.sv",
    "rtl/timc_bridge_clk.sv",
    "rtl/timc_buffers.sv",
    "rtl/timc_capture.sv",
    "rtl/timc_carry_save.sv",
    "rtl/timc_clock_gate.sv",
    "rtl/timc_correlator.sv",
    "rtl/timc_engine.sv",
    "rtl/timc_master.sv",
    "rtl/timc_regs.sv",
    "rtl/timc_reset_sync.sv",
    "rtl/timc_row.sv",
    "rtl/timc_row_adder.sv",
    "rtl/timc_sram.sv",
    "rtl/timc_sync.sv",
    "rtl/timc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "timc_tb",
    "files": [
      "tb/timc_model.sv",
      "tb/timc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=datapath +seed=2",
      "+test=taps +seed=3",
      "+test=adapt",
      "+test=engine +seed=4",
      "+test=regs +seed=5",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=rare +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/timc_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/timc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}