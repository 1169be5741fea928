{
  "top": "ciu_directory",
  "files": [
    "releases/1.5/rtl/ciu_pkg.sv",
    "releases/1.5/rtl/ciu_clock_gate.sv",
    "releases/1.5/rtl/ciu_sync.sv",
    "releases/1.5/rtl/ciu_reset_sync.sv",
    "releases/1.5/rtl/ciu_regfile_64x64.sv",
    "releases/1.5/rtl/ciu_regfile_128x64.sv",
    "releases/1.5/rtl/ciu_dir_input_queue.sv",
    "releases/1.5/rtl/ciu_dir_pending.sv",
    "releases/1.5/rtl/ciu_dir_victims.sv",
    "releases/1.5/rtl/ciu_dir_hold_buffer.sv",
    "releases/1.5/rtl/ciu_dir_config.sv",
    "releases/1.5/rtl/ciu_dir_bank.sv",
    "releases/1.5/rtl/ciu_directory.sv"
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
      "releases/1.5/rtl/ciu_sram_256x32.sv",
      "releases/1.5/rtl/ciu_lane_input.sv",
      "releases/1.5/rtl/ciu_lane_decode.sv",
      "releases/1.5/rtl/ciu_lane_init.sv",
      "releases/1.5/rtl/ciu_lane_config.sv",
      "releases/1.5/rtl/ciu_lane_splitter.sv",
      "releases/1.5/rtl/ciu_lane_hazard.sv",
      "releases/1.5/rtl/ciu_lane_meter.sv",
      "releases/1.5/rtl/ciu_lane_egress.sv",
      "releases/1.5/rtl/ciu_lane.sv",
      "releases/1.5/rtl/ciu_top_fifo.sv",
      "releases/1.5/rtl/ciu_top_xbar_bank.sv",
      "releases/1.5/rtl/ciu_top_xbar.sv",
      "releases/1.5/rtl/ciu_top_cmd_queue.sv",
      "releases/1.5/rtl/ciu_top_arbiter.sv",
      "releases/1.5/rtl/ciu_top_completion.sv",
      "releases/1.5/rtl/ciu_top_class_regs.sv",
      "releases/1.5/rtl/ciu_top_reg_frontend.sv",
      "releases/1.5/rtl/ciu_top_reg_handler.sv",
      "releases/1.5/rtl/ciu_top_reset.sv",
      "releases/1.5/rtl/jawfish_ciu.sv",
      "releases/1.5/tb/ciu_ref_model.sv",
      "releases/1.5/tb/ciu_mesh_stop.sv",
      "releases/1.5/tb/jawfish_ciu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_directory",
    "plusargs": [
      "+test=workload +seed=1 +draws=8",
      "+test=workload +seed=7 +period_ns=0.9615 +clk_offset_ps=700",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=hazard",
      "+test=victim,duplicate_victim,spill_clear",
      "+test=idle",
      "+test=occupancy,eviction_rate,drain_order,drain_every",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "releases/1.5/tb/ciu_ref_model.sv",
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
