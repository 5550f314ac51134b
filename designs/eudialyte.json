{
  "top": "eudialyte",
  "files": [
    "rtl/lane_table.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bank_station.sv",
    "rtl/bank_write_queue.sv",
    "rtl/bucket_manager.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coder_lane.sv",
    "rtl/coder_lane_fields.sv",
    "rtl/coder_lane_measure.sv",
    "rtl/config_packet.sv",
    "rtl/eudialyte.sv",
    "rtl/framer_status.sv",
    "rtl/group_queue.sv",
    "rtl/lane_dispatch.sv",
    "rtl/lifting_horizontal.sv",
    "rtl/lifting_l1.sv",
    "rtl/lifting_l2.sv",
    "rtl/lifting_vertical.sv",
    "rtl/output_framer.sv",
    "rtl/pixel_receiver.sv",
    "rtl/reorder_reader.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_pick.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "link_clk",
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
    "top": "eudialyte_tb",
    "files": [
      "tb/pixel_driver.sv",
      "tb/link_receiver.sv",
      "tb/status_monitor.sv",
      "tb/eudialyte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=edges",
      "+test=stall",
      "+test=lastpause",
      "+test=cut",
      "+test=rows",
      "+test=packets",
      "+test=settings",
      "+test=resets",
      "+test=clockstop",
      "+test=pagecut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "coder_lane",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadOut30mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eudialyte/config.mk",
    "sdc": [
      "constraints/eudialyte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
