{
  "top": "seu",
  "files": [
    "build/eco1/src/rtl/seu_pkg.sv",
    "build/eco1/src/rtl/seu.sv",
    "build/eco1/src/rtl/seu_ahb.sv",
    "build/eco1/src/rtl/seu_align.sv",
    "build/eco1/src/rtl/seu_bist_ctrl.sv",
    "build/eco1/src/rtl/seu_bist_top.sv",
    "build/eco1/src/rtl/seu_carry_net.sv",
    "build/eco1/src/rtl/seu_clock_gate.sv",
    "build/eco1/src/rtl/seu_collar_sp.sv",
    "build/eco1/src/rtl/seu_collar_tp.sv",
    "build/eco1/src/rtl/seu_ctrl.sv",
    "build/eco1/src/rtl/seu_field_update.sv",
    "build/eco1/src/rtl/seu_intake.sv",
    "build/eco1/src/rtl/seu_l2r_station.sv",
    "build/eco1/src/rtl/seu_lane.sv",
    "build/eco1/src/rtl/seu_lane_cmp.sv",
    "build/eco1/src/rtl/seu_offset_update.sv",
    "build/eco1/src/rtl/seu_progress.sv",
    "build/eco1/src/rtl/seu_regs.sv",
    "build/eco1/src/rtl/seu_scan.sv",
    "build/eco1/src/rtl/seu_sram_sp256x32.sv",
    "build/eco1/src/rtl/seu_sram_tp32x46.sv",
    "build/eco1/src/rtl/seu_stage.sv",
    "build/eco1/src/rtl/seu_store.sv",
    "build/eco1/src/rtl/seu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seu_tb",
    "files": [
      "model/seu_model_pkg.sv",
      "build/eco1/src/tb/seu_tb_pkg.sv",
      "build/eco1/src/tb/seu_tb_lsu.sv",
      "build/eco1/src/tb/seu_tb_issue.sv",
      "build/eco1/src/tb/seu_tb_ahb.sv",
      "build/eco1/src/tb/seu_tb_env.sv",
      "build/eco1/src/tb/seu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=tload",
      "+test=stop",
      "+test=store",
      "+test=inject",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=regs",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seu_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/seu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Considerations for a VLSI Microprocessor"
    ]
  }
}
