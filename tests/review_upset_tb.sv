`timescale 1ns/1ps

module review_upset_tb;

  paprika_tb bench ();

  // Upsets are forced on registers of the RTL while the bench replays a case. Each force is made
  // after a falling edge and released before the next rising edge, so the register keeps the
  // forced value until its next load, as a flipped flop does. This holds at the bench's 7.5 ns.
  `define CORE   bench.dut.u_core
  `define ENGINE bench.dut.u_core.u_engine
  `define GATHER bench.dut.u_core.u_gather
  `define STORE  bench.dut.u_core.u_store
  `define LSA    bench.dut.u_core.u_loop_state_a
  `define LSA_MEMORY bench.dut.u_core.u_loop_state_a.gen_macro.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
  `define GDA_MEMORY bench.dut.u_core.u_golden_a.gen_macro.u_sram.i_SRAM_1P_behavioral_bm_bist.memory

  string upset;
  int    take_target = 40;
  int    takes       = 0;
  int    blocked     = 0;

  // COUNT BLOCKED COMMANDS
  always @(posedge `ENGINE.clk) begin
    blocked <= blocked + $countones(`CORE.command_error);
  end

  // PICK THE UPDATE
  always @(posedge `ENGINE.clk) begin
    if (`ENGINE.take_go) begin
      takes <= takes + 1;
    end
  end

  task automatic report(input bit covered, input string message);
    string outcome;
    string verdict;
    outcome = covered ? "COVERED" : "GAP";
    verdict = covered ? "PASS" : "FAIL";
    $display("REVIEW %s %s: %s", outcome, upset, message);
    $display("REVIEW %s", verdict);
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge `ENGINE.clk);
  endtask

  // ENGINE WRITE ENABLE DROPPED
  // lsa_en is dropped in the cycle in which it carries the write of word 0.
  task automatic engine_enable();
    logic [7:0]  address;
    logic [63:0] intended;
    logic [63:0] previous;
    int          blocked_before;

    wait (takes >= take_target);
    forever begin
      @(negedge `ENGINE.clk);
      if (`ENGINE.lsa_en && `ENGINE.lsa_we && `ENGINE.lsa_addr[3:0] == 4'd0) break;
    end
    address        = `ENGINE.lsa_addr;
    intended       = `STORE.state_code[0];
    previous       = `LSA_MEMORY[address];
    blocked_before = blocked;
    force `ENGINE.lsa_en = 1'b0;
    #3.5;
    release `ENGINE.lsa_en;
    wait_cycles(40);

    $display("REVIEW word 0x%02h of loop_state_a: before 0x%016h, intended 0x%016h, now 0x%016h",
             address, previous, intended, `LSA_MEMORY[address]);
    if (`LSA_MEMORY[address] == intended)
      report(1'b1, "the write reached the macro");
    else if (blocked != blocked_before)
      report(1'b1, $sformatf("%0d blocked commands reported", blocked - blocked_before));
    else
      report(1'b0, "the write was lost and nothing was reported");
  endtask

  // SEQUENCER STEP FLIPPED
  // Bit 4 of update_step flips while the step is 1, so the next command is the write of word 1.
  task automatic sequencer_step();
    logic [3:0]  channel;
    logic [63:0] golden_before;
    logic [63:0] state_before;
    int          blocked_before;

    wait (takes >= take_target);
    forever begin
      @(negedge `ENGINE.clk);
      if (`ENGINE.update_active && `ENGINE.update_step == 5'd1) break;
    end
    channel        = `ENGINE.channel;
    golden_before  = `GDA_MEMORY[{channel, 4'd1}];
    state_before   = `LSA_MEMORY[{channel, 4'd1}];
    blocked_before = blocked;
    force `ENGINE.update_step = 5'd17;
    #1;
    release `ENGINE.update_step;
    wait_cycles(40);

    $display("REVIEW channel %0d word 1: golden_a 0x%016h to 0x%016h, loop_state_a 0x%016h to 0x%016h",
             channel, golden_before, `GDA_MEMORY[{channel, 4'd1}], state_before,
             `LSA_MEMORY[{channel, 4'd1}]);
    if (blocked != blocked_before)
      report(1'b1, $sformatf("%0d blocked commands reported", blocked - blocked_before));
    else if (`GDA_MEMORY[{channel, 4'd1}] != golden_before)
      report(1'b0, "golden word 1 rewritten without a read of the channel, nothing reported");
    else
      report(1'b1, "golden word 1 unchanged");
  endtask

  // UPDATE CHANNEL FLIPPED
  // upd_channel flips in the cycle of the take, so the engine updates a channel whose dump it
  // already used.
  task automatic update_channel();
    logic [3:0]  wanted;
    logic [3:0]  flipped;
    logic [63:0] state_before;
    int          blocked_before;

    wait (takes >= take_target);
    forever begin
      @(negedge `ENGINE.clk);
      if (`ENGINE.take_go && !`GATHER.queued[`GATHER.upd_channel ^ 4'd1]) break;
    end
    wanted         = `GATHER.upd_channel;
    flipped        = wanted ^ 4'd1;
    state_before   = `LSA_MEMORY[{flipped, 4'd0}];
    blocked_before = blocked;
    force `GATHER.upd_channel = flipped;
    #1;
    release `GATHER.upd_channel;
    @(posedge `ENGINE.clk);
    #1;
    $display("REVIEW take of channel %0d, engine channel %0d, queued 0b%b", wanted, `ENGINE.channel,
             `GATHER.queued);
    wait_cycles(40);

    $display("REVIEW channel %0d loop_state_a word 0: 0x%016h to 0x%016h", flipped, state_before,
             `LSA_MEMORY[{flipped, 4'd0}]);
    if (blocked != blocked_before)
      report(1'b1, $sformatf("%0d blocked commands reported", blocked - blocked_before));
    else if (`LSA_MEMORY[{flipped, 4'd0}] != state_before)
      report(1'b0, "a channel without a waiting dump was updated from its old dump, nothing reported");
    else
      report(1'b1, "no state written");
  endtask

  // BIST ENABLE FLIPPED
  // The BIST controller holds bist_en while it is idle, so a flip of the golden_a bit stays.
  task automatic bist_enable();
    logic [7:0]  address;
    logic [63:0] intended;
    logic [63:0] previous;
    int          blocked_before;

    wait (takes >= take_target);
    @(negedge `ENGINE.clk);
    blocked_before = blocked;
    force `CORE.u_mbist.bist_en = `CORE.u_mbist.bist_en | 9'b0_0000_0100;
    #3.5;
    release `CORE.u_mbist.bist_en;

    forever begin
      @(negedge `ENGINE.clk);
      if (`CORE.mem_men[2] && `CORE.mem_wen[2]) break;
    end
    address  = `CORE.mem_addr[2*8 +: 8];
    intended = `CORE.mem_din_gda;
    previous = `GDA_MEMORY[address];
    wait_cycles(40);

    $display("REVIEW word 0x%02h of golden_a: before 0x%016h, intended 0x%016h, now 0x%016h, A_BIST_EN %b",
             address, previous, intended, `GDA_MEMORY[address], `CORE.u_golden_a.local_en);
    if (`GDA_MEMORY[address] == intended)
      report(1'b1, "the write reached the macro");
    else if (blocked != blocked_before)
      report(1'b1, $sformatf("%0d blocked commands reported", blocked - blocked_before));
    else
      report(1'b0, "golden_a stays on its BIST port, the write was lost and nothing was reported");
  endtask

  // WRAPPER ADDRESS BIT FLIPPED
  // The check must block this one, so the case shows that the harness can pass.
  task automatic wrapper_address();
    logic [7:0]  address;
    logic [63:0] previous;
    int          blocked_before;

    wait (takes >= take_target);
    forever begin
      @(negedge `ENGINE.clk);
      if (`LSA.command_men && `LSA.command_wen) break;
    end
    address        = `LSA.command_addr ^ 8'h20;
    previous       = `LSA_MEMORY[address];
    blocked_before = blocked;
    force `LSA.command_addr = address;
    #3.5;
    release `LSA.command_addr;
    wait_cycles(40);

    $display("REVIEW word 0x%02h of loop_state_a: 0x%016h to 0x%016h", address, previous,
             `LSA_MEMORY[address]);
    if (`LSA_MEMORY[address] != previous)
      report(1'b0, "a write landed on the flipped address");
    else if (blocked != blocked_before)
      report(1'b1, $sformatf("%0d blocked commands reported", blocked - blocked_before));
    else
      report(1'b0, "nothing was reported");
  endtask

  initial begin
    if (!$value$plusargs("upset=%s", upset))
      upset = "none";
    void'($value$plusargs("take=%d", take_target));
    case (upset)
      "engine_enable":   engine_enable();
      "sequencer_step":  sequencer_step();
      "update_channel":  update_channel();
      "wrapper_address": wrapper_address();
      "bist_enable":     bist_enable();
      default: begin
        $display("REVIEW FAIL: unknown upset %s", upset);
        $finish;
      end
    endcase
  end

endmodule
