{
  "top": "barnacle_qm",
  "files": [
    "rtl/lib/bist_collar.v",
    "rtl/lib/clock_gate.v",
    "rtl/lib/output_delay.v",
    "rtl/lib/reset_follow.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_1024x16.v",
    "rtl/lib/sram_1024x64.v",
    "rtl/lib/sram_512x64.v",
    "rtl/lib/sync2.v",
    "rtl/rx/rx_counters.v",
    "rtl/rx/rx_delineation.v",
    "rtl/rx/rx_fifo.v",
    "rtl/rx/rx_hec.v",
    "rtl/rx/rx_line.v",
    "rtl/rx/rx_monitor.v",
    "rtl/rx/rx_packer.v",
    "rtl/lookup/lookup.v",
    "rtl/lookup/lookup_cam.v",
    "rtl/ingress/ingress.v",
    "rtl/mgmt/mgmt.v",
    "rtl/mgmt/mgmt_counters.v",
    "rtl/qm/qm.v",
    "rtl/qm/qm_backlog.v",
    "rtl/qm/qm_crc_advance.v",
    "rtl/qm/qm_frame_queue.v",
    "rtl/qm/qm_free_list.v",
    "rtl/qm/qm_payload.v",
    "rtl/qm/qm_queue.v",
    "rtl/qm/qm_round.v",
    "rtl/egress/cell_tx.v",
    "rtl/egress/frame_tx.v",
    "rtl/test/bist_control.v",
    "rtl/test/bist_march.v",
    "rtl/test/bist_sequencer.v",
    "rtl/core/qm_core.v",
    "rtl/top/barnacle_qm.v",
    "rtl/top/bsr.v",
    "rtl/top/scan_end.v",
    "rtl/top/tap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barnacle_qm_tb",
    "files": [
      "tb/barnacle_tb_pkg.sv",
      "tb/barnacle_scoreboard_pkg.sv",
      "tb/barnacle_host_pkg.sv",
      "tb/barnacle_tests_pkg.sv",
      "tb/barnacle_line_driver.sv",
      "tb/barnacle_cell_monitor.sv",
      "tb/barnacle_frame_monitor.sv",
      "tb/barnacle_jtag_driver.sv",
      "tb/barnacle_qm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "views"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=delineation",
      "+test=frames",
      "+test=exhaust",
      "+test=mgmt",
      "+test=xoff",
      "+test=resets",
      "+test=rxclk",
      "+test=bist",
      "+test=jtag",
      "+test=command_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/barnacle_qm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dequeue_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
