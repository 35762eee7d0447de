{
  "top": "barnacle_qm",
  "files": [
    "build/efci/src/rtl/lib/bist_collar.v",
    "build/efci/src/rtl/lib/clock_gate.v",
    "build/efci/src/rtl/lib/output_delay.v",
    "build/efci/src/rtl/lib/reset_follow.v",
    "build/efci/src/rtl/lib/reset_sync.v",
    "build/efci/src/rtl/lib/sram_1024x16.v",
    "build/efci/src/rtl/lib/sram_1024x64.v",
    "build/efci/src/rtl/lib/sram_512x64.v",
    "build/efci/src/rtl/lib/sync2.v",
    "build/efci/src/rtl/rx/rx_counters.v",
    "build/efci/src/rtl/rx/rx_delineation.v",
    "build/efci/src/rtl/rx/rx_fifo.v",
    "build/efci/src/rtl/rx/rx_hec.v",
    "build/efci/src/rtl/rx/rx_line.v",
    "build/efci/src/rtl/rx/rx_monitor.v",
    "build/efci/src/rtl/rx/rx_packer.v",
    "build/efci/src/rtl/lookup/lookup.v",
    "build/efci/src/rtl/lookup/lookup_cam.v",
    "build/efci/src/rtl/ingress/ingress.v",
    "build/efci/src/rtl/mgmt/mgmt.v",
    "build/efci/src/rtl/mgmt/mgmt_counters.v",
    "build/efci/src/rtl/qm/qm.v",
    "build/efci/src/rtl/qm/qm_backlog.v",
    "build/efci/src/rtl/qm/qm_crc_advance.v",
    "build/efci/src/rtl/qm/qm_frame_queue.v",
    "build/efci/src/rtl/qm/qm_free_list.v",
    "build/efci/src/rtl/qm/qm_payload.v",
    "build/efci/src/rtl/qm/qm_queue.v",
    "build/efci/src/rtl/qm/qm_round.v",
    "build/efci/src/rtl/egress/cell_tx.v",
    "build/efci/src/rtl/egress/frame_tx.v",
    "build/efci/src/rtl/test/bist_control.v",
    "build/efci/src/rtl/test/bist_march.v",
    "build/efci/src/rtl/test/bist_sequencer.v",
    "build/efci/src/rtl/core/qm_core.v",
    "build/efci/src/rtl/top/barnacle_qm.v",
    "build/efci/src/rtl/top/bsr.v",
    "build/efci/src/rtl/top/scan_end.v",
    "build/efci/src/rtl/top/tap.v"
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
      "build/efci/src/tb/barnacle_tb_pkg.sv",
      "build/efci/src/tb/barnacle_scoreboard_pkg.sv",
      "build/efci/src/tb/barnacle_host_pkg.sv",
      "build/efci/src/tb/barnacle_tests_pkg.sv",
      "build/efci/src/tb/barnacle_line_driver.sv",
      "build/efci/src/tb/barnacle_cell_monitor.sv",
      "build/efci/src/tb/barnacle_frame_monitor.sv",
      "build/efci/src/tb/barnacle_jtag_driver.sv",
      "build/efci/src/tb/barnacle_qm_tb.sv"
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
      "+test=rxclk,command_load",
      "+test=bist",
      "+test=jtag",
      "+test=efci"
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
