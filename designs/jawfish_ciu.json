{
  "top": "jawfish_ciu",
  "files": [
    "build/frozen/source/rtl/ciu_pkg.sv",
    "build/frozen/source/rtl/ciu_clock_gate.sv",
    "build/frozen/source/rtl/ciu_sync.sv",
    "build/frozen/source/rtl/ciu_reset_sync.sv",
    "build/frozen/source/rtl/ciu_sram_256x32.sv",
    "build/frozen/source/rtl/ciu_lane_input.sv",
    "build/frozen/source/rtl/ciu_lane_decode.sv",
    "build/frozen/source/rtl/ciu_lane_init.sv",
    "build/frozen/source/rtl/ciu_lane_config.sv",
    "build/frozen/source/rtl/ciu_lane_splitter.sv",
    "build/frozen/source/rtl/ciu_lane_hazard.sv",
    "build/frozen/source/rtl/ciu_lane_meter.sv",
    "build/frozen/source/rtl/ciu_lane_egress.sv",
    "build/frozen/source/rtl/ciu_lane.sv",
    "build/frozen/source/rtl/ciu_regfile_64x64.sv",
    "build/frozen/source/rtl/ciu_regfile_128x64.sv",
    "build/frozen/source/rtl/ciu_dir_input_queue.sv",
    "build/frozen/source/rtl/ciu_dir_pending.sv",
    "build/frozen/source/rtl/ciu_dir_victims.sv",
    "build/frozen/source/rtl/ciu_dir_hold_buffer.sv",
    "build/frozen/source/rtl/ciu_dir_config.sv",
    "build/frozen/source/rtl/ciu_dir_bank.sv",
    "build/frozen/source/rtl/ciu_directory.sv",
    "build/frozen/source/rtl/ciu_top_fifo.sv",
    "build/frozen/source/rtl/ciu_top_xbar_bank.sv",
    "build/frozen/source/rtl/ciu_top_xbar.sv",
    "build/frozen/source/rtl/ciu_top_cmd_queue.sv",
    "build/frozen/source/rtl/ciu_top_arbiter.sv",
    "build/frozen/source/rtl/ciu_top_completion.sv",
    "build/frozen/source/rtl/ciu_top_class_regs.sv",
    "build/frozen/source/rtl/ciu_top_reg_frontend.sv",
    "build/frozen/source/rtl/ciu_top_reg_handler.sv",
    "build/frozen/source/rtl/ciu_top_reset.sv",
    "build/frozen/source/rtl/jawfish_ciu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jawfish_ciu_tb",
    "files": [
      "build/frozen/source/tb/ciu_ref_model.sv",
      "build/frozen/source/tb/ciu_mesh_stop.sv",
      "build/frozen/source/tb/jawfish_ciu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1 +draws=8",
      "+test=workload +seed=7 +period_ns=0.9615 +clk_offset_ps=700",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=hazard",
      "+test=victim",
      "+test=idle",
      "+test=occupancy",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/frozen/source/tb/ciu_ref_model.sv",
  "macros": [
    "ciu_lane",
    "ciu_directory",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/jawfish_ciu.tcl",
    "sdc": [
      "constraints/jawfish_ciu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
