{
  "top": "trk_slice",
  "files": [
    "rtl/common/trk_clock_gate.sv",
    "rtl/common/trk_clock_mux.sv",
    "rtl/common/trk_reset_sync.sv",
    "rtl/common/trk_sync2.sv",
    "rtl/slice/trk_bank_ctrl.sv",
    "rtl/slice/trk_count_recip.sv",
    "rtl/slice/trk_evt_path.sv",
    "rtl/slice/trk_evt_skid.sv",
    "rtl/slice/trk_kalman.sv",
    "rtl/slice/trk_params.sv",
    "rtl/slice/trk_pass_seq.sv",
    "rtl/slice/trk_recip_table.sv",
    "rtl/slice/trk_slice.sv",
    "rtl/slice/trk_snap_ctrl.sv",
    "rtl/slice/trk_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.273,
      "target_ns": 7.273
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_slice_tb",
    "files": [
      "tb/trk_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=reset",
      "+test=backpressure",
      "+test=track",
      "+test=acquire",
      "+test=unmeasured",
      "+test=gain",
      "+test=config",
      "+test=snapshot",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/trk_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
