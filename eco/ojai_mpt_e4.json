{
  "top": "ojai_mpt",
  "files": [
    "build/ojai_mpt_e4/src/rtl/ojai_sram_2p_512x32.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sram_2p_256x32.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sram_1p_512x64.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sram_1p_64x64.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sram_1p_256x64.v",
    "build/ojai_mpt_e4/src/rtl/ojai_clock_gate.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sync.v",
    "build/ojai_mpt_e4/src/rtl/ojai_reset_sync.v",
    "build/ojai_mpt_e4/src/rtl/ojai_snap_port.v",
    "build/ojai_mpt_e4/src/rtl/ojai_snap_ctrl.v",
    "build/ojai_mpt_e4/src/rtl/ojai_lane.v",
    "build/ojai_mpt_e4/src/rtl/ojai_accumulate.v",
    "build/ojai_mpt_e4/src/rtl/ojai_merge.v",
    "build/ojai_mpt_e4/src/rtl/ojai_monopulse.v",
    "build/ojai_mpt_e4/src/rtl/ojai_weight_former.v",
    "build/ojai_mpt_e4/src/rtl/ojai_calibrator.v",
    "build/ojai_mpt_e4/src/rtl/ojai_sequencer.v",
    "build/ojai_mpt_e4/src/rtl/ojai_filter.v",
    "build/ojai_mpt_e4/src/rtl/ojai_report.v",
    "build/ojai_mpt_e4/src/rtl/ojai_regs.v",
    "build/ojai_mpt_e4/src/rtl/ojai_cdc_handshake.v",
    "build/ojai_mpt_e4/src/rtl/ojai_ahb_slave.v",
    "build/ojai_mpt_e4/src/rtl/ojai_mpt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.51,
      "target_ns": 8.51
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
