{
  "top": "seu16",
  "files": [
    "rtl/seu_pkg.sv",
    "rtl/seu.sv",
    "rtl/seu_ahb.sv",
    "rtl/seu_align.sv",
    "rtl/seu_bist_ctrl.sv",
    "rtl/seu_bist_top.sv",
    "rtl/seu_carry_net.sv",
    "rtl/seu_clock_gate.sv",
    "rtl/seu_collar_sp.sv",
    "rtl/seu_collar_tp.sv",
    "rtl/seu_ctrl.sv",
    "rtl/seu_field_update.sv",
    "rtl/seu_intake.sv",
    "rtl/seu_l2r_station.sv",
    "rtl/seu_lane.sv",
    "rtl/seu_lane_cmp.sv",
    "rtl/seu_offset_update.sv",
    "rtl/seu_progress.sv",
    "rtl/seu_regs.sv",
    "rtl/seu_scan.sv",
    "rtl/seu_sram_sp256x32.sv",
    "rtl/seu_sram_tp32x46.sv",
    "rtl/seu_stage.sv",
    "rtl/seu_store.sv",
    "rtl/seu_sync.sv",
    "rtl/seu16.sv"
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
      "tb/seu_tb_pkg.sv",
      "tb/seu_tb_lsu.sv",
      "tb/seu_tb_issue.sv",
      "tb/seu_tb_ahb.sv",
      "tb/seu_tb_env.sv",
      "tb/seu_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SEU_LANES": 16,
      "SEU_TOP": "seu16"
    },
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
      "+test=reset_core,reset_ahb,regs",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=empty_load,masked,drain",
      "+test=rate,inject_write,char_parity"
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
