{
  "top": "ciu_directory",
  "files": [
    "rtl/ciu_pkg.sv",
    "rtl/ciu_clock_gate.sv",
    "rtl/ciu_sync.sv",
    "rtl/ciu_reset_sync.sv",
    "rtl/ciu_regfile_64x64.sv",
    "rtl/ciu_regfile_128x64.sv",
    "rtl/ciu_dir_input_queue.sv",
    "rtl/ciu_dir_pending.sv",
    "rtl/ciu_dir_victims.sv",
    "rtl/ciu_dir_hold_buffer.sv",
    "rtl/ciu_dir_config.sv",
    "rtl/ciu_dir_bank.sv",
    "rtl/ciu_directory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jawfish_ciu_tb",
    "files": [
      "rtl/ciu_sram_256x32.sv",
      "rtl/ciu_lane_input.sv",
      "rtl/ciu_lane_decode.sv",
      "rtl/ciu_lane_init.sv",
      "rtl/ciu_lane_config.sv",
      "rtl/ciu_lane_splitter.sv",
      "rtl/ciu_lane_hazard.sv",
      "rtl/ciu_lane_meter.sv",
      "rtl/ciu_lane_egress.sv",
      "rtl/ciu_lane.sv",
      "rtl/ciu_top_fifo.sv",
      "rtl/ciu_top_xbar_bank.sv",
      "rtl/ciu_top_xbar.sv",
      "rtl/ciu_top_cmd_queue.sv",
      "rtl/ciu_top_arbiter.sv",
      "rtl/ciu_top_completion.sv",
      "rtl/ciu_top_class_regs.sv",
      "rtl/ciu_top_reg_frontend.sv",
      "rtl/ciu_top_reg_handler.sv",
      "rtl/ciu_top_reset.sv",
      "rtl/jawfish_ciu.sv",
      "tb/ciu_ref_model.sv",
      "tb/ciu_mesh_stop.sv",
      "tb/jawfish_ciu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_directory",
    "plusargs": [
      "+test=workload +seed=1 +draws=8",
      "+test=workload +seed=7 +period_ns=0.9615 +clk_offset_ps=700",
      "+test=latency,drain_line",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reg_reset,drain_read",
      "+test=hazard,drain_register",
      "+test=victim,duplicate_victim,spill_clear",
      "+test=idle",
      "+test=occupancy,eviction_rate,drain_order,drain_every,drain_share",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ciu_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ciu_directory.tcl",
    "sdc": [
      "constraints/ciu_directory_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
