{
  "top": "ojai_mpt",
  "files": [
    "rtl/ojai_sram_2p_512x32.v",
    "rtl/ojai_sram_2p_256x32.v",
    "rtl/ojai_sram_1p_512x64.v",
    "rtl/ojai_sram_1p_64x64.v",
    "rtl/ojai_sram_1p_256x64.v",
    "rtl/ojai_clock_gate.v",
    "rtl/ojai_sync.v",
    "rtl/ojai_reset_sync.v",
    "rtl/ojai_snap_port.v",
    "rtl/ojai_snap_ctrl.v",
    "rtl/ojai_lane.v",
    "rtl/ojai_accumulate.v",
    "rtl/ojai_merge.v",
    "rtl/ojai_monopulse.v",
    "rtl/ojai_weight_former.v",
    "rtl/ojai_calibrator.v",
    "rtl/ojai_sequencer.v",
    "rtl/ojai_filter.v",
    "rtl/ojai_report.v",
    "rtl/ojai_regs.v",
    "rtl/ojai_cdc_handshake.v",
    "rtl/ojai_ahb_slave.v",
    "rtl/ojai_mpt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ojai_mpt_tb",
    "files": [
      "tb/ojai_mpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=angles",
      "+test=framing",
      "+test=dsp_reset",
      "+test=ahb_reset",
      "+test=stalls",
      "+test=host_track",
      "+test=bank_switch",
      "+test=bank_traffic",
      "+test=registers",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ojai_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ojai_mpt/config.mk",
    "sdc": [
      "constraints/ojai_mpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
