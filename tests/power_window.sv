// Prints the stretches of a bench run whose activity sets the supply current.
`timescale 1ps/1ps
module power_window;

  // The workload is taken over the two epochs after setup. MBIST marches its three groups of
  // macros one after the other, and each group is a load of its own. The controller is reached by
  // its flattened net names, so this module runs with a netlist only. With +power_window_only the
  // run ends with the last stretch.
  initial begin
    string test;
    longint start;
    void'($value$plusargs("test=%s", test));
    if (test == "mbist") begin
      wait (paprika_tb.dut.\u_core.u_mbist.busy  === 1'b1);
      for (int group = 0; group < 3; group++) begin
        start = $time;
        if (group < 2)
          wait (paprika_tb.dut.\u_core.u_mbist.group[1]  === (group == 1)
                && paprika_tb.dut.\u_core.u_mbist.group[0]  === (group == 0));
        else
          wait (paprika_tb.dut.\u_core.u_mbist.busy  === 1'b0);
        $display("POWER_WINDOW mbist_group%0d %0d %0d", group, start, $time);
      end
    end else begin
      // The epoch count is polled, and the replay flags are not used, because the simulator can
      // run the driver's initial block after the replay is loaded and then drives random samples.
      while (paprika_tb.samples.epochs < 2)
        #100_000;
      start = $time;
      while (paprika_tb.samples.epochs < 4)
        #100_000;
      $display("POWER_WINDOW %s %0d %0d", test, start, $time);
    end
    if ($test$plusargs("power_window_only"))
      $finish;
  end

endmodule
