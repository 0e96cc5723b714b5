{
  "top": "sru_dual",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_sram_256x128.sv",
    "rtl/sru_sram_64x256.sv",
    "rtl/sru_in_buf.sv",
    "rtl/sru_stall.sv",
    "rtl/sru_upscale.sv",
    "rtl/sru_bnd_rows.sv",
    "rtl/sru_window.sv",
    "rtl/sru_box.sv",
    "rtl/sru_wiener.sv",
    "rtl/sru_sgr.sv",
    "rtl/sru_unit.sv",
    "rtl/sru_solver.sv",
    "rtl/sru_result.sv",
    "rtl/sru_regs.sv",
    "rtl/sru.sv",
    "rtl/sru_dual.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_dual_tb",
    "files": [
      "model/sru_model.sv",
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb_source.sv",
      "tb_dual/sru_dual_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=edges",
      "+test=columns",
      "+test=chroma",
      "+test=sets",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=scan",
      "+test=axi",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sru_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sru_dual/config.mk",
    "sdc": [
      "constraints/sru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_upscaled_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
