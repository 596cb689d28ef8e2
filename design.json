{
  "top": "yaffle_roc",
  "files": [
    "rtl/roc_sync.sv",
    "rtl/roc_reset_sync.sv",
    "rtl/roc_clock_gate.sv",
    "rtl/roc_clock_mux.sv",
    "rtl/roc_clock_buf.sv",
    "rtl/roc_clk_rst.sv",
    "rtl/roc_mbist_collar.sv",
    "rtl/roc_sram_2p_512x32.sv",
    "rtl/roc_sram_1p_1024x64.sv",
    "rtl/roc_sram_1p_256x64.sv",
    "rtl/roc_mbist.sv",
    "rtl/roc_link_rx.sv",
    "rtl/roc_hit_reader.sv",
    "rtl/roc_calib.sv",
    "rtl/roc_segment_scan.sv",
    "rtl/roc_label_closure.sv",
    "rtl/roc_prefix_count.sv",
    "rtl/roc_segment_or.sv",
    "rtl/roc_column.sv",
    "rtl/roc_cluster_acc.sv",
    "rtl/roc_centroid_divider.sv",
    "rtl/roc_crc16.sv",
    "rtl/roc_packer.sv",
    "rtl/roc_olink_tx.sv",
    "rtl/roc_spi_slave.sv",
    "rtl/roc_regs.sv",
    "rtl/roc_pulse_ctrl.sv",
    "rtl/roc_core.sv",
    "rtl/yaffle_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link0_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "link1_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "link2_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "link3_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yaffle_roc_tb",
    "files": [
      "model/roc_model.sv",
      "tb/roc_tb_pkg.sv",
      "tb/roc_tb_link.sv",
      "tb/roc_tb_olink.sv",
      "tb/roc_tb_spi.sv",
      "tb/roc_tb_fe_monitor.sv",
      "tb/yaffle_roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets",
      "+test=lane_resets",
      "+test=columns",
      "+test=overflow",
      "+test=memory",
      "+test=random",
      "+test=shapes",
      "+test=timeouts",
      "+test=merges",
      "+test=closure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/yaffle_roc/setup.tcl",
    "sdc": [
      "constraints/yaffle_roc_func.sdc",
      "constraints/yaffle_roc_mbist.sdc",
      "constraints/yaffle_roc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
