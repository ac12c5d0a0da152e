{
  "top": "acb_copy_engine",
  "files": [
    "rtl/acb_pkg.sv",
    "rtl/acb_clock_gate.sv",
    "rtl/acb_sync.sv",
    "rtl/acb_descriptor_sram.sv",
    "rtl/acb_tag_sram.sv",
    "rtl/acb_ce_aligner.sv",
    "rtl/acb_ce_byte_fold.sv",
    "rtl/acb_ce_command_queue.sv",
    "rtl/acb_ce_descriptor_cache.sv",
    "rtl/acb_ce_feedthrough.sv",
    "rtl/acb_ce_lane_kill.sv",
    "rtl/acb_ce_read_port.sv",
    "rtl/acb_ce_response_buffer.sv",
    "rtl/acb_ce_setup.sv",
    "rtl/acb_ce_tag_pool.sv",
    "rtl/acb_ce_tag_table.sv",
    "rtl/acb_ce_wait_table.sv",
    "rtl/acb_ce_walker.sv",
    "rtl/acb_copy_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acb_tb",
    "files": [
      "rtl/acb_top_config_port.sv",
      "rtl/acb_top_fabric_read.sv",
      "rtl/acb_top_fabric_response.sv",
      "rtl/acb_top_lane.sv",
      "rtl/acb_top_registers.sv",
      "rtl/acb_top_return.sv",
      "rtl/acb_top_skid.sv",
      "rtl/acb_top_wait_order.sv",
      "rtl/acb.sv",
      "rtl/acb_bank_sram.sv",
      "rtl/acb_bg_bank.sv",
      "rtl/acb_bg_event_merge.sv",
      "rtl/acb_bg_event_queue.sv",
      "rtl/acb_bg_lane_port.sv",
      "rtl/acb_bg_priority_mux.sv",
      "rtl/acb_bg_return_xbar.sv",
      "rtl/acb_bg_update_fifo.sv",
      "rtl/acb_bg_updater.sv",
      "rtl/acb_bank_group.sv",
      "tb/acb_model.sv",
      "tb/acb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=hazards",
      "+test=events",
      "+test=copies",
      "+test=tags",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=barriers",
      "+test=pressure",
      "+test=reset_rmw"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_copy_engine"
  },
  "spec": "doc/spec.rst",
  "model": "tb/acb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/copy_engine/config.mk",
    "sdc": [
      "constraints/copy_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AN/UYK-17 Signal Processing Element Architecture"
    ]
  }
}
