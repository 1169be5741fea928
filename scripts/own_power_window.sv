module own_power_window;
  string window;
  string activity_file;
  longint length;
  longint quiet_needed;
  longint quiet = 0;
  longint start = -1;
  bit disturbed = 0;
  wire input_active = |jawfish_ciu_tb.hdr_valid || jawfish_ciu_tb.reg_req || |jawfish_ciu_tb.cpl_valid ||
                      |jawfish_ciu_tb.evict_kind;

  initial begin
    if (!$value$plusargs("power_window=%s", window)) window = "workload";
    if (!$value$plusargs("power_file=%s", activity_file)) activity_file = "activity.saif";
    if (!$value$plusargs("power_cycles=%d", length)) length = 1000;
    if (!$value$plusargs("power_quiet=%d", quiet_needed)) quiet_needed = 2000;
  end

  // Quiet cycles count only once every lane is ready, so that the initialization sweep and the header hold-off
  // after reset, which take no input either, never open an idle window.
  always @(posedge jawfish_ciu_tb.clk) begin
    if (input_active || jawfish_ciu_tb.hdr_ready !== 4'hF)
      quiet <= 0;
    else
      quiet <= quiet + 1;
  end

  always @(posedge jawfish_ciu_tb.clk) begin
    if (start < 0) begin
      if ((window == "workload" && jawfish_ciu_tb.window_start >= 0 && jawfish_ciu_tb.cycle == jawfish_ciu_tb.window_start)
          || (window == "idle" && quiet == quiet_needed)) begin
        start <= jawfish_ciu_tb.cycle;
        $display("POWER %s window starts at %0t, cycle %0d", window, $time, jawfish_ciu_tb.cycle);
        $dumpfile(activity_file);
        $dumpvars(0, jawfish_ciu_tb.dut);
      end
    end else begin
      if (input_active)
        disturbed <= 1;
      if (jawfish_ciu_tb.cycle == start + length) begin
        $display("POWER %s window stops at %0t, cycle %0d, %0s", window, $time, jawfish_ciu_tb.cycle,
                 disturbed ? "inputs active" : "inputs quiet");
        $dumpflush;
        $finish;
      end
    end
  end
endmodule

bind jawfish_ciu_tb own_power_window u_power_window();
