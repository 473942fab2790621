`timescale 1ns/1ps

module paprika_fill_upset_tb;

  paprika_tb bench ();

  // The copy of fill_done drops for one edge while the engine is idle and no dump waits for it,
  // so that the stop cuts no update short. The disagreement clears both copies at that edge, so
  // the flop has loaded the forced 0 and is released without a second force. Release 1.2 has a
  // single fill flag, so this injector stands apart from the one of the command path.
  localparam realtime SETTLE = 0.5;

  task next_edge();
    @(posedge bench.clk_core);
    #(SETTLE);
  endtask

  initial begin
    wait (bench.upset_wanted);
    forever begin
      next_edge();
      if (bench.dut.u_core.u_store.fill_done_copy && !bench.dut.u_core.u_engine.update_active
          && !bench.dut.u_core.u_engine.start_active && !bench.dut.u_core.u_engine.upd_valid)
        break;
    end
    @(negedge bench.clk_core);
    force bench.dut.u_core.u_store.fill_done_copy = 1'b0;
    next_edge();
    release bench.dut.u_core.u_store.fill_done_copy;
    $display("upset fill_done_copy forced at %0.1f ns", $realtime);
    bench.upset_applied = 1'b1;
  end

endmodule
