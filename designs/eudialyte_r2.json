{
  "top": "eudialyte",
  "files": [
    "build/eco/src_2.0/rtl/lane_table.sv",
    "build/eco/src_2.0/rtl/async_fifo.sv",
    "build/eco/src_2.0/rtl/bank_crossbar.sv",
    "build/eco/src_2.0/rtl/bank_station.sv",
    "build/eco/src_2.0/rtl/bank_write_queue.sv",
    "build/eco/src_2.0/rtl/bucket_manager.sv",
    "build/eco/src_2.0/rtl/clock_delay.sv",
    "build/eco/src_2.0/rtl/clock_gate.sv",
    "build/eco/src_2.0/rtl/clock_mux.sv",
    "build/eco/src_2.0/rtl/clock_reset.sv",
    "build/eco/src_2.0/rtl/coder_lane.sv",
    "build/eco/src_2.0/rtl/coder_lane_fields.sv",
    "build/eco/src_2.0/rtl/coder_lane_measure.sv",
    "build/eco/src_2.0/rtl/config_packet.sv",
    "build/eco/src_2.0/rtl/eudialyte.sv",
    "build/eco/src_2.0/rtl/framer_status.sv",
    "build/eco/src_2.0/rtl/group_queue.sv",
    "build/eco/src_2.0/rtl/lane_dispatch.sv",
    "build/eco/src_2.0/rtl/lifting_horizontal.sv",
    "build/eco/src_2.0/rtl/lifting_l1.sv",
    "build/eco/src_2.0/rtl/lifting_l2.sv",
    "build/eco/src_2.0/rtl/lifting_vertical.sv",
    "build/eco/src_2.0/rtl/output_framer.sv",
    "build/eco/src_2.0/rtl/pixel_receiver.sv",
    "build/eco/src_2.0/rtl/release_field.sv",
    "build/eco/src_2.0/rtl/reorder_reader.sv",
    "build/eco/src_2.0/rtl/reset_sync.sv",
    "build/eco/src_2.0/rtl/round_robin_pick.sv",
    "build/eco/src_2.0/rtl/sram_256x48.sv",
    "build/eco/src_2.0/rtl/sram_512x32.sv",
    "build/eco/src_2.0/rtl/sync_cell.sv"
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
      "build/eco/src_2.0/tb/pixel_driver.sv",
      "build/eco/src_2.0/tb/link_receiver.sv",
      "build/eco/src_2.0/tb/status_monitor.sv",
      "build/eco/src_2.0/tb/eudialyte_tb.sv"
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
    "config": "flow/eudialyte_r2/config.mk",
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
