{
  "top": "trk_chip",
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
    "rtl/slice/trk_sram_256x64.sv",
    "rtl/chip/trk_async_fifo.sv",
    "rtl/chip/trk_cfg.sv",
    "rtl/chip/trk_chip.sv",
    "rtl/chip/trk_crc16.sv",
    "rtl/chip/trk_host_tx.sv",
    "rtl/chip/trk_link.sv",
    "rtl/chip/trk_link_core.sv",
    "rtl/chip/trk_pad_in.sv",
    "rtl/chip/trk_pad_out.sv",
    "rtl/chip/trk_rx_activity.sv",
    "rtl/chip/trk_rx_align.sv",
    "rtl/chip/trk_rx_capture.sv",
    "rtl/chip/trk_rx_framer.sv",
    "rtl/chip/trk_snap_buffers.sv",
    "rtl/chip/trk_sram_256x48.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.273,
      "target_ns": 7.273
    },
    {
      "port": "rx_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_chip_tb",
    "files": [
      "tb/trk_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=reset_chip +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_link",
      "+test=reset_sweep",
      "+test=link_errors",
      "+test=clock_stop",
      "+test=link0_disable",
      "+test=snap_phase",
      "+test=unmeasured",
      "+test=config_phase",
      "+test=config_rules",
      "+test=snapshot"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_link_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "trk_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "constraints/trk_chip.sdc"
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
