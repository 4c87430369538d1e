{
  "top": "sourwood_xse",
  "files": [
    "rtl/xse_pkg.sv",
    "rtl/xse_delay.sv",
    "rtl/xse_reset_sync.sv",
    "rtl/xse_clock_gate.sv",
    "rtl/xse_sram_256x128.sv",
    "rtl/xse_sram_256x32.sv",
    "rtl/xse_input.sv",
    "rtl/xse_lane.sv",
    "rtl/xse_line_above.sv",
    "rtl/xse_sig_packer.sv",
    "rtl/xse_packer_compact.sv",
    "rtl/xse_packer.sv",
    "rtl/xse_buffers.sv",
    "rtl/xse_sign_fifo.sv",
    "rtl/xse_aligner.sv",
    "rtl/xse_stream_out.sv",
    "rtl/xse_assembler.sv",
    "rtl/xse_regs.sv",
    "rtl/sourwood_xse.sv"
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
      "model/xse_model.sv",
      "tb/xse_stimulus.sv",
      "tb/sourwood_xse_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=backpressure +seeds=2,1,3",
      "+test=core_reset +seeds=6,15,19,21,25,30,32,46,57,61,63,1,2,3,4,5,7,8,9,10",
      "+test=axil_reset +seeds=1,2,3",
      "+test=reset_edges +seeds=1,2,3",
      "+test=enable +seeds=1,2,3",
      "+test=registers +seed=1",
      "+test=framing +seeds=1,2,3",
      "+test=stale_prediction +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xse_model.sv",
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