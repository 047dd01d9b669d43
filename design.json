{
  "top": "olmv",
  "files": [
    "rtl/olmv_sram_512x64.sv",
    "rtl/olmv_sram_256x64.sv",
    "rtl/olmv_sram_256x32.sv",
    "rtl/olmv_clock_gate.sv",
    "rtl/olmv_sync.sv",
    "rtl/olmv_reset_sync.sv",
    "rtl/olmv_regs.sv",
    "rtl/olmv_param_cdc.sv",
    "rtl/olmv_sequencer.sv",
    "rtl/olmv_hdr_unpack.sv",
    "rtl/olmv_mv_pred.sv",
    "rtl/olmv_above_store.sv",
    "rtl/olmv_direct.sv",
    "rtl/olmv_ref_sel.sv",
    "rtl/olmv_staging.sv",
    "rtl/olmv_rowbuf.sv",
    "rtl/olmv_edge_walk.sv",
    "rtl/olmv_edge_filter.sv",
    "rtl/olmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 13.33,
      "target_ns": 13.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olmv_tb",
    "files": [
      "tb/olmv_tb_pkg.sv",
      "tb/olmv_tb_source.sv",
      "tb/olmv_tb_sink.sv",
      "tb/olmv_tb_decoder.sv",
      "tb/olmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=random +seed=9",
      "+test=hybrid +case=hybrid +seed=3",
      "+test=fieldframe +case=fieldframe +seed=4",
      "+test=overlap +case=overlap +seed=5",
      "+test=fourmv +case=fourmv +seed=6",
      "+test=backtoback +case=backtoback +seed=7",
      "+test=direct +case=direct +seed=8",
      "+test=small +case=small +seed=9",
      "+test=core_reset +case=random +seed=10",
      "+test=fabric_reset +case=backtoback +seed=11",
      "+test=regs +case=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/olmv_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SMPTE 421M, VC-1 Compressed Video Bitstream Format and Decoding Process"
    ]
  }
}
