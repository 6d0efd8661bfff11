// Runs the testbench with the design's switching activity recorded from time zero to a given clk_adc cycle.
module power_bench;

  accordion_cal_tb tb ();

  int    stop_cycle = 0;
  string activity_file = "activity.saif";

  // The recording always starts at time zero, so two runs that stop at the two ends of a window
  // differ by exactly the window's activity.
  initial begin
    if (!$value$plusargs("power_stop=%d", stop_cycle)) begin
      $display("POWER FAIL: +power_stop is required");
      $finish;
    end
    void'($value$plusargs("power_file=%s", activity_file));
    $dumpfile(activity_file);
    $dumpvars(0, tb.dut);
  end

  always @(posedge tb.clk_adc) begin
    if (tb.failed) begin
      $display("POWER FAIL: the testbench failed before cycle %0d", stop_cycle);
      $finish;
    end
    if (tb.cycle == stop_cycle) begin
      $display("POWER STOP cycle %0d at %.3f ns", stop_cycle, $realtime);
      $finish;
    end
  end

endmodule
