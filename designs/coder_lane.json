{
  "top": "coder_lane",
  "files": [
    "rtl/lane_table.sv",
    "rtl/clock_gate.sv",
    "rtl/coder_lane_measure.sv",
    "rtl/coder_lane_fields.sv",
    "rtl/coder_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "rtl/lane_table.sv",
      "rtl/async_fifo.sv",
      "rtl/bank_crossbar.sv",
      "rtl/bank_station.sv",
      "rtl/bank_write_queue.sv",
      "rtl/bucket_manager.sv",
      "rtl/clock_delay.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset.sv",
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
      "rtl/sync_cell.sv",
      "rtl/clock_gate.sv",
      "rtl/coder_lane_measure.sv",
      "rtl/coder_lane_fields.sv",
      "rtl/coder_lane.sv",
      "tb/pixel_driver.sv",
      "tb/link_receiver.sv",
      "tb/status_monitor.sv",
      "tb/eudialyte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.gen_lane[0].u_coder_lane",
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
  "model": "model/coder.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/coder_lane/config.mk",
    "sdc": [
      "constraints/coder_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
