`timescale 1ns/1ps

module paprika_upset_tb;

  paprika_tb bench ();

  // Each upset flips a flop from the falling edge of the cycle in which it holds a command until
  // just after the next rising edge, so exactly one rising edge of the macro clock sees it. The
  // flop is then forced once more to the value that it loaded at that edge and released, because
  // a released variable keeps its forced value until its next load, and a gated bank may not load
  // again for many cycles.
  localparam realtime SETTLE = 0.5;

  string       site;
  logic        enable_loaded;
  logic [7:0]  address_held;
  logic [7:0]  address_loaded;
  logic [63:0] hold_taken;

  task next_edge();
    @(posedge bench.clk_core);
    #(SETTLE);
  endtask

  // WRAPPER ENABLE
  // The engine's read of dump_mem word 0 turns into a write while its command waits in the
  // wrapper. The run makes no window read before the upset, so every read there is the engine's.
  task flip_command_enable();
    forever begin
      next_edge();
      if (bench.dut.u_core.u_dump_mem.command_men && bench.dut.u_core.u_dump_mem.command_ren
          && !bench.dut.u_core.u_dump_mem.command_wen
          && bench.dut.u_core.u_dump_mem.command_addr[3:0] == 4'd0)
        break;
    end
    bench.upset_channel = int'(bench.dut.u_core.u_dump_mem.command_addr[7:4]);
    @(negedge bench.clk_core);
    enable_loaded = bench.dut.u_core.u_dump_mem.wen;
    force bench.dut.u_core.u_dump_mem.command_wen = 1'b1;
    next_edge();
    force bench.dut.u_core.u_dump_mem.command_wen = enable_loaded;
    release bench.dut.u_core.u_dump_mem.command_wen;
  endtask

  // WRAPPER ADDRESS
  // Address bit 3 of the engine's write of loop_state_a word 0 flips while it waits in the wrapper.
  task flip_command_address();
    forever begin
      next_edge();
      if (bench.dut.u_core.u_loop_state_a.command_men && bench.dut.u_core.u_loop_state_a.command_wen
          && bench.dut.u_core.u_loop_state_a.command_addr[3:0] == 4'd0)
        break;
    end
    address_held = bench.dut.u_core.u_loop_state_a.command_addr;
    bench.upset_channel = int'(address_held[7:4]);
    @(negedge bench.clk_core);
    address_loaded = bench.dut.u_core.u_loop_state_a.men ? bench.dut.u_core.u_loop_state_a.addr
                                                          : address_held;
    force bench.dut.u_core.u_loop_state_a.command_addr = address_held ^ 8'h08;
    next_edge();
    force bench.dut.u_core.u_loop_state_a.command_addr = address_loaded;
    release bench.dut.u_core.u_loop_state_a.command_addr;
  endtask

  // ENGINE ADDRESS
  // Address bit 3 flips in the engine's request register while it holds the five word 0 writes of
  // an update. The register loads word 1 of the same channel next.
  task flip_engine_address();
    forever begin
      next_edge();
      if (bench.dut.u_core.u_engine.update_active && bench.dut.u_core.u_engine.port_write
          && bench.dut.u_core.u_engine.lsa_en && bench.dut.u_core.u_engine.port_address[3:0] == 4'd0)
        break;
    end
    address_held = bench.dut.u_core.u_engine.port_address;
    bench.upset_channel = int'(address_held[7:4]);
    @(negedge bench.clk_core);
    force bench.dut.u_core.u_engine.port_address = address_held ^ 8'h08;
    next_edge();
    address_loaded = {address_held[7:4], 4'd1};
    force bench.dut.u_core.u_engine.port_address = address_loaded;
    release bench.dut.u_core.u_engine.port_address;
  endtask

  // SCRUBBER HOLD
  // The latch of the error hold's clock gate reads 1 through one low phase of clk_core while a
  // write-back waits for its grant, so the hold takes one edge more. The gate's enable pin is
  // forced rather than the latch, whose name differs between the kit's cell model and a model
  // made from its Liberty. A cycle in which the extra load would leave the hold as it is does
  // not count.
  task flip_fix_gate();
    forever begin
      next_edge();
      hold_taken = (bench.dut.u_core.u_store.check_slot == 3'd4)
              ? {32'd0, bench.dut.u_core.u_store.fix_ref_code} : bench.dut.u_core.u_store.fix_state_code;
      if (bench.dut.u_core.u_store.scrub_fix && !bench.dut.u_core.u_store.fix_commit
          && !bench.dut.u_core.u_store.fix_cancel
          && (bench.dut.u_core.u_store.check_address != bench.dut.u_core.u_store.fix_address
              || bench.dut.u_core.u_store.check_slot != bench.dut.u_core.u_store.fix_slot
              || hold_taken != bench.dut.u_core.u_store.fix_code))
        break;
    end
    bench.upset_channel = int'(bench.dut.u_core.u_store.fix_address[7:4]);
    force bench.dut.u_core.u_store.u_fix_gate.enable = 1'b1;
    next_edge();
    release bench.dut.u_core.u_store.u_fix_gate.enable;
  endtask

  initial begin
    if (!$value$plusargs("upset=%s", site))
      site = "";
    wait (bench.upset_wanted);
    case (site)
      "wrapper_enable":  flip_command_enable();
      "wrapper_address": flip_command_address();
      "engine_address":  flip_engine_address();
      "fix_gate":        flip_fix_gate();
      default:           $display("BENCH FAIL no upset named '%s'", site);
    endcase
    $display("upset %s forced at %0.1f ns", site, $realtime);
    bench.upset_applied = 1'b1;
  end

endmodule
