{
  "top": "sourwood_xse",
  "files": [
    "build/sourwood_xse_1v1/src/rtl/xse_pkg.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_delay.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_reset_sync.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_clock_gate.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_sram_256x128.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_sram_256x32.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_input.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_lane.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_line_above.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_sig_packer.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_packer_compact.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_packer.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_buffers.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_sign_fifo.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_aligner.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_stream_out.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_assembler.sv",
    "build/sourwood_xse_1v1/src/rtl/xse_regs.sv",
    "build/sourwood_xse_1v1/src/rtl/sourwood_xse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axil_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sourwood_xse_tb",
    "files": [
      "build/sourwood_xse_1v1/src/model/xse_model.sv",
      "build/sourwood_xse_1v1/src/tb/xse_stimulus.sv",
      "build/sourwood_xse_1v1/src/tb/sourwood_xse_tb.sv"
    ],
    "inc": [
      "build/sourwood_xse_1v1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=four_k +seed=1",
      "+test=luma_heavy +seed=1",
      "+test=worst_case +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=axil_reset +seed=1",
      "+test=reset_edges +seed=1",
      "+test=enable +seed=1",
      "+test=registers +seed=1",
      "+test=framing +seed=1",
      "+test=stale_prediction +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sourwood_xse_1v1/src/model/xse_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/sourwood_xse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coef_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
