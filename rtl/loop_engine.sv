// Shared loop engine that turns one channel dump at a time into new NCO rates.
module loop_engine #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         upd_valid,
  input  logic [3:0]                   upd_channel,
  input  logic                         upd_channel_parity,
  output logic                         upd_take,
  output logic                         dump_hold,
  output logic [3:0]                   dump_hold_channel,
  output logic                         engine_idle,
  input  logic [NUM_CHANNELS-1:0]      start_req,
  input  logic                         fill_done,
  output logic [NUM_CHANNELS-1:0]      start_arm,
  output logic [NUM_CHANNELS-1:0]      discard,
  input  logic [17:0]                  gain_carrier_1,
  input  logic [17:0]                  gain_carrier_2,
  input  logic [17:0]                  gain_code_1,
  input  logic [17:0]                  gain_code_2,
  input  logic [4:0]                   disc_shift_carrier,
  input  logic [4:0]                   disc_shift_code,
  input  logic [30:0]                  bound_carrier,
  input  logic [30:0]                  bound_code,
  input  logic [32*NUM_CHANNELS-1:0]   carrier_center,
  input  logic [32*NUM_CHANNELS-1:0]   code_center,
  output logic                         ref_in_valid,
  output logic [17:0]                  ref_error_carrier,
  output logic [17:0]                  ref_error_code,
  output logic [24:0]                  ref_integrator_carrier,
  output logic [24:0]                  ref_integrator_code,
  output logic [31:0]                  ref_center_carrier,
  output logic [31:0]                  ref_center_code,
  input  logic                         ref_out_valid,
  input  logic [31:0]                  ref_rate_carrier,
  input  logic [31:0]                  ref_rate_code,
  input  logic [24:0]                  ref_next_carrier,
  input  logic [24:0]                  ref_next_code,
  output logic                         lsa_en,
  output logic                         lsa_we,
  output logic [7:0]                   lsa_addr,
  output logic                         lsa_check,
  output logic [56:0]                  lsa_wdata,
  input  logic [56:0]                  lsa_rdata,
  output logic                         lsb_en,
  output logic                         lsb_we,
  output logic [7:0]                   lsb_addr,
  output logic                         lsb_check,
  output logic [56:0]                  lsb_wdata,
  input  logic [56:0]                  lsb_rdata,
  output logic                         gda_en,
  output logic                         gda_we,
  output logic [7:0]                   gda_addr,
  output logic                         gda_check,
  output logic [56:0]                  gda_wdata,
  input  logic [56:0]                  gda_rdata,
  output logic                         gdb_en,
  output logic                         gdb_we,
  output logic [7:0]                   gdb_addr,
  output logic                         gdb_check,
  output logic [56:0]                  gdb_wdata,
  input  logic [56:0]                  gdb_rdata,
  output logic                         ref_en,
  output logic                         ref_we,
  output logic [7:0]                   ref_addr,
  output logic                         ref_check,
  output logic [25:0]                  ref_wdata,
  input  logic [25:0]                  ref_rdata,
  output logic                         dump_en,
  output logic [5:0]                   port_enable_copy,   // lsa, lsb, gda, gdb, ref, dump
  output logic [7:0]                   dump_addr,
  output logic                         dump_check,
  input  logic [59:0]                  dump_rdata,
  input  logic [5:0]                   mem_single,
  input  logic [5:0]                   mem_double,
  output logic [63:0]                  rate_bus,
  output logic [NUM_CHANNELS-1:0]      rate_load,
  output logic                         busy_valid,
  output logic [3:0]                   busy_channel,
  output logic                         event_valid,
  output logic [14:0]                  event_data,
  input  logic                         event_ready,
  output logic                         update_done,
  output logic                         reload_pulse,
  output logic                         update_cycles_valid,
  output logic [7:0]                   update_cycles,
  output logic                         uncorrectable,
  output logic                         sequence_error
);

  localparam int N = NUM_CHANNELS;

  // Step numbers count cycles after the cycle in which a request is taken.
  localparam logic [4:0] STEP_LAST       = 5'd18;
  localparam logic [2:0] START_STEP_LAST = 3'd4;

  // Macro number and word of each update event, in read order
  localparam logic [63:0] EVENT_MACRO = 64'h0000_0044_5532_2100;
  localparam logic [15:0] EVENT_WORD  = 16'b0000_0010_1001_0010;

  // Discriminator error, sat18(value >>> shift).
  function automatic logic [17:0] discriminate(input logic [36:0] value, input logic [4:0] shift);
    logic [36:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted[36:17] == {20{shifted[36]}}) begin
      return shifted[17:0];
    end
    return shifted[36] ? 18'h2_0000 : 18'h1_FFFF;
  endfunction

  // Filter integrator, sat25(integrator + (product >>> 12)).
  function automatic logic [24:0] integrate(input logic [24:0] integrator, input logic [23:0] term);
    logic [25:0] sum;
    sum = {integrator[24], integrator} + {{2{term[23]}}, term};
    if (sum[25] == sum[24]) begin
      return sum[24:0];
    end
    return sum[25] ? 25'h100_0000 : 25'h0FF_FFFF;
  endfunction

  // Divergence check, |difference| <= bound.
  function automatic logic in_bound(input logic [31:0] difference, input logic [30:0] bound);
    logic [32:0] margin;
    margin = {difference[31], difference} + {2'b00, bound};
    if (difference[31]) begin
      return !margin[32];
    end
    return difference[30:0] <= bound;
  endfunction

  // CLOCK GATE
  logic clk_datapath;
  logic datapath_enable;
  logic update_active;
  logic start_active;
  logic [N-1:0] start_pending;

  assign datapath_enable = update_active | start_active | upd_valid | (|start_pending);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_datapath)
  );

  // SEQUENCER
  logic [4:0]   update_step;
  logic [2:0]   start_step;
  logic [3:0]   channel;
  logic [N-1:0] channel_onehot;
  logic         update_last;
  logic         start_last;
  logic         engine_free;
  logic         start_go;
  logic         take_go;
  logic [3:0]   start_index;
  logic [N-1:0] start_onehot;
  logic [N-1:0] start_pending_next;
  logic         update_active_next;
  logic         start_active_next;
  logic [10:0]  event_mask;
  logic [10:0]  event_mask_next;
  logic         event_clear;
  logic [17:0]  at_step;
  logic [9:0]   event_double;
  logic         hold_state;
  logic         reload;
  logic         port_channel_parity;     // parity of channel, for the state and reference ports
  logic         golden_channel_parity;
  logic         dump_channel_parity;
  logic         channel_intact;
  logic         update_parity;           // parity of update_active and update_step, stepped with them
  logic         start_parity;            // parity of start_active and start_step, stepped with them
  logic         sequence_intact;
  logic         sequence_fault;          // sequence_intact was low in the last cycle

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      at_step[k] = update_active && update_step == 5'(k);
    end
  end

  always_comb begin
    start_index = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (start_pending[c]) begin
        start_index = 4'(c);
      end
    end
  end

  assign start_onehot   = N'(1) << start_index;
  assign channel_onehot = N'(1) << channel;
  assign channel_intact = (^channel) == port_channel_parity;

  // A sequencer that no longer matches its parity would issue the commands of another step, so
  // its commands leave with port_enable_copy clear, which the arbitration blocks, and no rate is
  // loaded. The first cycle of a mismatch is also counted, because a cleared update_active issues
  // no command to block.
  assign sequence_intact = (update_parity == ^{update_active, update_step})
                         && (start_parity == ^{start_active, start_step});
  assign sequence_error  = !sequence_intact && !sequence_fault;

  assign update_last = update_active && update_step == STEP_LAST;
  assign start_last  = start_active && start_step == START_STEP_LAST;
  assign engine_free = (!update_active || update_last) && (!start_active || start_last);
  assign event_clear = event_mask == '0;
  // A take waits for the last update's events to leave, because the next one loads its flags over them.
  // fill_done falls only when a doubled fill flag disagrees, and the macros then take no engine
  // command, so no update starts and an update in flight loads no rate.
  assign start_go    = engine_free && fill_done && (|start_pending);
  assign take_go     = engine_free && !start_go && upd_valid && event_clear && fill_done;

  assign update_active_next = take_go || (update_active && !update_last);
  assign start_active_next  = start_go || (start_active && !start_last);
  assign start_pending_next = (start_pending & ~(start_go ? start_onehot : '0)) | start_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_step   <= '0;
      start_active  <= 1'b0;
      start_step    <= '0;
      start_pending <= '0;
      channel       <= '0;
      engine_idle   <= 1'b0;
      update_parity <= 1'b0;
      start_parity  <= 1'b0;
      sequence_fault <= 1'b0;

      port_channel_parity   <= 1'b0;
      golden_channel_parity <= 1'b0;
      dump_channel_parity   <= 1'b0;
    end else begin
      update_active <= update_active_next;
      start_active  <= start_active_next;
      start_pending <= start_pending_next;
      engine_idle   <= !update_active_next && !start_active_next && start_pending_next == '0 && event_mask_next == '0;

      sequence_fault <= !sequence_intact;

      // A step adds the parity of the bits that it changes, so a mismatch lasts to the end of the
      // update. An idle sequencer takes the parity of its flops again.
      if (take_go) begin
        update_step   <= 5'd1;
        update_parity <= 1'b0;
      end else if (update_active) begin
        update_step   <= update_step + 5'd1;
        update_parity <= update_parity ^ (^(update_step ^ (update_step + 5'd1))) ^ update_last;
      end else begin
        update_parity <= ^update_step;
      end

      if (start_go) begin
        start_step   <= 3'd1;
        start_parity <= 1'b0;
      end else if (start_active) begin
        start_step   <= start_step + 3'd1;
        start_parity <= start_parity ^ (^(start_step ^ (start_step + 3'd1))) ^ start_last;
      end else begin
        start_parity <= ^start_step;
      end

      // Each port group keeps its own parity of channel, loaded with it. The later commands of an
      // update take their check from these flops, so an upset of channel, or of one parity flop,
      // is blocked at every later command instead of moving them all to another channel.
      // The parity of a taken channel comes from the gather with the number, so a flip of
      // upd_channel in the take is blocked at every command.
      if (take_go) begin
        channel               <= upd_channel;
        port_channel_parity   <= upd_channel_parity;
        golden_channel_parity <= upd_channel_parity;
        dump_channel_parity   <= upd_channel_parity;
      end else if (start_go) begin
        channel               <= start_index;
        port_channel_parity   <= ^start_index;
        golden_channel_parity <= ^start_index;
        dump_channel_parity   <= ^start_index;
      end
    end
  end

  // HANDSHAKES AND STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_take          <= 1'b0;
      dump_hold         <= 1'b0;
      dump_hold_channel <= '0;
      busy_valid        <= 1'b0;
      busy_channel      <= '0;
      discard           <= '0;
      start_arm         <= '0;
      rate_load         <= '0;
      ref_in_valid      <= 1'b0;
      update_done       <= 1'b0;
    end else begin
      upd_take     <= take_go;
      start_arm    <= (start_active && start_step == 3'd1 && sequence_intact) ? channel_onehot : '0;
      ref_in_valid <= at_step[10];
      update_done  <= at_step[17];

      if (take_go) begin
        dump_hold         <= 1'b1;
        dump_hold_channel <= upd_channel;
      end else if (at_step[2]) begin
        dump_hold <= 1'b0;
      end

      if (take_go) begin
        busy_valid   <= 1'b1;
        busy_channel <= upd_channel;
      end else if (start_go) begin
        busy_valid   <= 1'b1;
        busy_channel <= start_index;
      end else if (update_last || (start_active && start_step == 3'd2)) begin
        busy_valid <= 1'b0;
      end

      // Discard stays high until two cycles after the arm, so that a dump the channel made before it stopped is dropped too.
      if (start_go) begin
        discard <= start_onehot;
      end else if (start_last) begin
        discard <= '0;
      end

      // A channel that no longer matches its parity would take the rates of another, so it gets none.
      if (start_active && start_step == 3'd1 && channel_intact && sequence_intact) begin
        rate_load <= channel_onehot;
      end else if (at_step[16] && !hold_state && fill_done && channel_intact && sequence_intact) begin
        rate_load <= channel_onehot;
      end else begin
        rate_load <= '0;
      end
    end
  end

  // MEMORY PORTS
  // Each port's check is the parity of the enable, write flag and address that it loads. The dump
  // port has no write flag. The state and reference ports, the golden ports and the dump port have
  // their own write flag and address flops, so one upset poisons the reads of one group only and
  // the update can still reload or rewrite it from the others. Every command forms its enables and
  // write flags afresh, and none takes its check from a request flop that it holds. Every enable
  // is loaded into port_enable_copy as well, and the arbitration blocks a port whose two flops
  // disagree.
  logic       port_write;
  logic [7:0] port_address;
  logic       golden_write;
  logic [7:0] golden_address;
  logic [7:0] dump_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsa_en         <= 1'b0;
      lsb_en         <= 1'b0;
      gda_en         <= 1'b0;
      gdb_en         <= 1'b0;
      ref_en         <= 1'b0;
      dump_en        <= 1'b0;
      port_enable_copy <= '0;
      port_write     <= 1'b0;
      port_address   <= '0;
      golden_write   <= 1'b0;
      golden_address <= '0;
      dump_address   <= '0;
      lsa_check      <= 1'b0;
      lsb_check      <= 1'b0;
      gda_check      <= 1'b0;
      gdb_check      <= 1'b0;
      ref_check      <= 1'b0;
      dump_check     <= 1'b0;
    end else if (take_go) begin
      lsa_en         <= 1'b1;
      lsb_en         <= 1'b1;
      gda_en         <= 1'b1;
      gdb_en         <= 1'b1;
      ref_en         <= 1'b1;
      dump_en        <= 1'b1;
      port_enable_copy <= 6'b111111;
      port_write     <= 1'b0;
      port_address   <= {upd_channel, 4'd0};
      golden_write   <= 1'b0;
      golden_address <= {upd_channel, 4'd0};
      dump_address   <= {upd_channel, 4'd0};
      lsa_check      <= ^{1'b1, 1'b0, upd_channel_parity, 4'd0};
      lsb_check      <= ^{1'b1, 1'b0, upd_channel_parity, 4'd0};
      gda_check      <= ^{1'b1, 1'b0, upd_channel_parity, 4'd0};
      gdb_check      <= ^{1'b1, 1'b0, upd_channel_parity, 4'd0};
      ref_check      <= ^{1'b1, 1'b0, upd_channel_parity, 4'd0};
      dump_check     <= ^{1'b1, upd_channel_parity, 4'd0};
    end else if (start_go) begin
      lsa_en         <= 1'b1;
      lsb_en         <= 1'b1;
      gda_en         <= 1'b1;
      gdb_en         <= 1'b1;
      ref_en         <= 1'b1;
      dump_en        <= 1'b0;
      port_enable_copy <= 6'b011111;
      port_write     <= 1'b1;
      port_address   <= {start_index, 4'd0};
      golden_write   <= 1'b1;
      golden_address <= {start_index, 4'd0};
      dump_address   <= {start_index, 4'd0};
      lsa_check      <= ^{1'b1, 1'b1, start_index, 4'd0};
      lsb_check      <= ^{1'b1, 1'b1, start_index, 4'd0};
      gda_check      <= ^{1'b1, 1'b1, start_index, 4'd0};
      gdb_check      <= ^{1'b1, 1'b1, start_index, 4'd0};
      ref_check      <= ^{1'b1, 1'b1, start_index, 4'd0};
      dump_check     <= ^{1'b0, start_index, 4'd0};
    end else if (at_step[16]) begin
      lsa_en         <= 1'b1;
      lsb_en         <= 1'b1;
      gda_en         <= 1'b1;
      gdb_en         <= 1'b1;
      ref_en         <= 1'b1;
      dump_en        <= 1'b0;
      port_enable_copy <= {6{sequence_intact}} & 6'b011111;
      port_write     <= 1'b1;
      port_address   <= {channel, 4'd0};
      golden_write   <= 1'b1;
      golden_address <= {channel, 4'd0};
      dump_address   <= {channel, 4'd0};
      lsa_check      <= ^{1'b1, 1'b1, port_channel_parity, 4'd0};
      lsb_check      <= ^{1'b1, 1'b1, port_channel_parity, 4'd0};
      gda_check      <= ^{1'b1, 1'b1, golden_channel_parity, 4'd0};
      gdb_check      <= ^{1'b1, 1'b1, golden_channel_parity, 4'd0};
      ref_check      <= ^{1'b1, 1'b1, port_channel_parity, 4'd0};
      dump_check     <= ^{1'b0, dump_channel_parity, 4'd0};
    end else if (at_step[1]) begin
      lsa_en         <= 1'b1;
      lsb_en         <= 1'b0;
      gda_en         <= 1'b1;
      gdb_en         <= 1'b0;
      ref_en         <= 1'b1;
      dump_en        <= 1'b1;
      port_enable_copy <= {6{sequence_intact}} & 6'b110101;
      port_write     <= 1'b0;
      port_address   <= {channel, 4'd1};
      golden_write   <= 1'b0;
      golden_address <= {channel, 4'd1};
      dump_address   <= {channel, 4'd1};
      lsa_check      <= ^{1'b1, 1'b0, port_channel_parity, 4'd1};
      lsb_check      <= ^{1'b0, 1'b0, port_channel_parity, 4'd1};
      gda_check      <= ^{1'b1, 1'b0, golden_channel_parity, 4'd1};
      gdb_check      <= ^{1'b0, 1'b0, golden_channel_parity, 4'd1};
      ref_check      <= ^{1'b1, 1'b0, port_channel_parity, 4'd1};
      dump_check     <= ^{1'b1, dump_channel_parity, 4'd1};
    end else if (at_step[17] || (start_active && start_step == 3'd1)) begin
      lsa_en         <= 1'b1;
      lsb_en         <= 1'b0;
      gda_en         <= 1'b1;
      gdb_en         <= 1'b0;
      ref_en         <= 1'b1;
      dump_en        <= 1'b0;
      port_enable_copy <= {6{sequence_intact}} & 6'b010101;
      port_write     <= 1'b1;
      port_address   <= {channel, 4'd1};
      golden_write   <= 1'b1;
      golden_address <= {channel, 4'd1};
      dump_address   <= {channel, 4'd1};
      lsa_check      <= ^{1'b1, 1'b1, port_channel_parity, 4'd1};
      lsb_check      <= ^{1'b0, 1'b1, port_channel_parity, 4'd1};
      gda_check      <= ^{1'b1, 1'b1, golden_channel_parity, 4'd1};
      gdb_check      <= ^{1'b0, 1'b1, golden_channel_parity, 4'd1};
      ref_check      <= ^{1'b1, 1'b1, port_channel_parity, 4'd1};
      dump_check     <= ^{1'b0, dump_channel_parity, 4'd1};
    end else begin
      lsa_en       <= 1'b0;
      lsb_en       <= 1'b0;
      gda_en       <= 1'b0;
      gdb_en       <= 1'b0;
      ref_en       <= 1'b0;
      dump_en      <= 1'b0;
      port_enable_copy <= '0;
      port_write   <= 1'b0;
      golden_write <= 1'b0;
      lsa_check    <= ^{1'b0, 1'b0, port_address};
      lsb_check    <= ^{1'b0, 1'b0, port_address};
      gda_check    <= ^{1'b0, 1'b0, golden_address};
      gdb_check    <= ^{1'b0, 1'b0, golden_address};
      ref_check    <= ^{1'b0, 1'b0, port_address};
      dump_check   <= ^{1'b0, dump_address};
    end
  end

  assign lsa_we    = port_write;
  assign lsb_we    = port_write;
  assign gda_we    = golden_write;
  assign gdb_we    = golden_write;
  assign ref_we    = port_write;
  assign lsa_addr  = port_address;
  assign lsb_addr  = port_address;
  assign gda_addr  = golden_address;
  assign gdb_addr  = golden_address;
  assign ref_addr  = port_address;
  assign dump_addr = dump_address;

  // READ CAPTURE
  logic [3:0]  center_index;
  logic [31:0] center_carrier_sel;
  logic [31:0] center_code_sel;
  logic [31:0] state_rate;
  logic [1:0]  state_count;
  logic [24:0] state_integrator;
  logic [31:0] state_code_rate;
  logic [24:0] state_code_integrator;
  logic [31:0] golden_rate;
  logic [24:0] golden_integrator;
  logic [31:0] golden_code_rate;
  logic [24:0] golden_code_integrator;
  logic [17:0] prompt_i;
  logic [4:0]  shift_carrier;
  logic [4:0]  shift_code;

  logic [511:0] carrier_center_all;
  logic [511:0] code_center_all;

  assign carrier_center_all = 512'(carrier_center);
  assign code_center_all    = 512'(code_center);
  assign center_index       = start_go ? start_index : channel;
  assign center_carrier_sel = carrier_center_all[32*center_index +: 32];
  assign center_code_sel    = code_center_all[32*center_index +: 32];

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      ref_center_carrier     <= '0;
      ref_center_code        <= '0;
      state_rate             <= '0;
      state_count            <= '0;
      state_integrator       <= '0;
      state_code_rate        <= '0;
      state_code_integrator  <= '0;
      golden_rate            <= '0;
      golden_integrator      <= '0;
      golden_code_rate       <= '0;
      golden_code_integrator <= '0;
      ref_integrator_carrier <= '0;
      ref_integrator_code    <= '0;
      prompt_i               <= '0;
      shift_carrier          <= '0;
      shift_code             <= '0;
    end else begin
      if (at_step[1]) begin
        ref_center_carrier <= center_carrier_sel;
        ref_center_code    <= center_code_sel;
        shift_carrier      <= disc_shift_carrier;
        shift_code         <= disc_shift_code;
      end

      if (at_step[5]) begin
        state_rate             <= lsa_rdata[31:0];
        state_count            <= lsa_rdata[33:32];
        state_code_rate        <= lsb_rdata[31:0];
        state_code_integrator  <= lsb_rdata[56:32];
        golden_rate            <= gda_rdata[31:0];
        golden_code_rate       <= gdb_rdata[31:0];
        golden_code_integrator <= gdb_rdata[56:32];
        ref_integrator_carrier <= ref_rdata[24:0];
        prompt_i               <= dump_rdata[35:18];
      end

      if (at_step[6]) begin
        state_integrator    <= lsa_rdata[24:0];
        golden_integrator   <= gda_rdata[24:0];
        ref_integrator_code <= ref_rdata[24:0];
      end
    end
  end

  // MULTIPLIERS
  logic [18:0] early_minus_late;
  logic [17:0] error_carrier_next;
  logic [17:0] error_code_next;
  logic [17:0] operand_a1;
  logic [17:0] operand_a2;
  logic [17:0] operand_b1;
  logic [17:0] operand_b2;
  logic [35:0] product_a;
  logic [35:0] product_b;
  logic [35:0] dll_product_i;
  logic [36:0] dll_sum;

  // I at step 5, Q at step 6
  assign early_minus_late = {dump_rdata[53], dump_rdata[53:36]} - {dump_rdata[17], dump_rdata[17:0]};

  assign error_carrier_next = discriminate({product_a[35], product_a}, shift_carrier);
  assign error_code_next    = discriminate(dll_sum, shift_code);

  // Multiplier A: (IE - IL) IP, IP QP, K2C ec, K2D ed. Multiplier B: (QE - QL) QP, K1C ec, K1D ed.
  always_comb begin
    operand_a1 = gain_code_2;
    operand_a2 = error_code_next;
    operand_b1 = gain_code_1;
    operand_b2 = error_code_next;
    if (at_step[5]) begin
      operand_a1 = early_minus_late[18:1];
      operand_a2 = dump_rdata[35:18];
    end else if (at_step[6]) begin
      operand_a1 = prompt_i;
      operand_a2 = dump_rdata[35:18];
      operand_b1 = early_minus_late[18:1];
      operand_b2 = dump_rdata[35:18];
    end else if (at_step[9]) begin
      operand_a1 = gain_carrier_2;
      operand_a2 = error_carrier_next;
      operand_b1 = gain_carrier_1;
      operand_b2 = error_carrier_next;
    end
  end

  mult18 u_mult_a (
    .clk     (clk_datapath),
    .rst_n   (rst_n),
    .a       (operand_a1),
    .b       (operand_a2),
    .product (product_a)
  );

  mult18 u_mult_b (
    .clk     (clk_datapath),
    .rst_n   (rst_n),
    .a       (operand_b1),
    .b       (operand_b2),
    .product (product_b)
  );

  // DISCRIMINATORS
  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      dll_product_i     <= '0;
      dll_sum           <= '0;
      ref_error_carrier <= '0;
      ref_error_code    <= '0;
    end else begin
      if (at_step[8]) begin
        dll_product_i <= product_a;
      end

      if (at_step[9]) begin
        dll_sum           <= {dll_product_i[35], dll_product_i} + {product_b[35], product_b};
        ref_error_carrier <= error_carrier_next;
      end

      if (at_step[10]) begin
        ref_error_code <= error_code_next;
      end
    end
  end

  // LOOP FILTERS AND DIVERGENCE CHECK
  logic [24:0] integrator_new;
  logic [24:0] code_integrator_new;
  logic [31:0] carrier_base;
  logic [31:0] code_base;
  logic [31:0] rate_sum;
  logic [31:0] code_rate_sum;
  logic [31:0] rate_new;
  logic [31:0] code_rate_new;
  logic [31:0] carrier_difference;
  logic [31:0] code_difference;
  logic        carrier_pass;
  logic        code_pass;

  assign rate_sum      = carrier_base + {{11{integrator_new[24]}}, integrator_new[24:4]};
  assign code_rate_sum = code_base + {{11{code_integrator_new[24]}}, code_integrator_new[24:4]};

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      integrator_new       <= '0;
      code_integrator_new  <= '0;
      carrier_base         <= '0;
      code_base            <= '0;
      rate_new             <= '0;
      code_rate_new        <= '0;
      carrier_difference   <= '0;
      code_difference      <= '0;
      carrier_pass         <= 1'b0;
      code_pass            <= 1'b0;
    end else begin
      if (at_step[12]) begin
        integrator_new       <= integrate(state_integrator, product_a[35:12]);
        carrier_base         <= ref_center_carrier + {{12{product_b[35]}}, product_b[35:16]};
      end

      if (at_step[13]) begin
        code_integrator_new <= integrate(state_code_integrator, product_a[35:12]);
        code_base           <= ref_center_code + {{12{product_b[35]}}, product_b[35:16]};
      end

      if (ref_out_valid) begin
        rate_new           <= rate_sum;
        carrier_difference <= rate_sum - ref_rate_carrier;
      end

      if (at_step[14]) begin
        carrier_pass    <= in_bound(carrier_difference, bound_carrier);
        code_rate_new   <= code_rate_sum;
        code_difference <= code_rate_sum - ref_rate_code;
      end

      if (at_step[15]) begin
        code_pass <= in_bound(code_difference, bound_code);
      end
    end
  end

  // OUTCOME
  // The reference loop holds its results until its next input, so they are read up to step 17.
  logic        state_double;
  logic        golden_double;
  logic        passed;
  logic        golden_update;
  logic [31:0] new_rate;
  logic [1:0]  new_count;
  logic [24:0] new_integrator;
  logic [31:0] new_code_rate;
  logic [24:0] new_code_integrator;
  logic [24:0] new_ref_integrator;
  logic [24:0] new_ref_code_integrator;

  // A dump parity error holds the state as read, a state or reference double error forces the reload.
  assign state_double  = event_double[0] | event_double[1] | event_double[2] | event_double[6] | event_double[7];
  assign golden_double = event_double[3] | event_double[4] | event_double[5];
  assign hold_state    = event_double[8] | event_double[9];
  assign reload        = !hold_state && (state_double || (!(carrier_pass && code_pass) && state_count >= 2'd2));
  assign passed        = !hold_state && !reload && carrier_pass && code_pass;
  assign golden_update = !hold_state && (passed || golden_double);

  always_comb begin
    if (hold_state) begin
      new_rate                = state_rate;
      new_count               = state_count;
      new_integrator          = state_integrator;
      new_code_rate           = state_code_rate;
      new_code_integrator     = state_code_integrator;
      new_ref_integrator      = ref_integrator_carrier;
      new_ref_code_integrator = ref_integrator_code;
    end else if (reload) begin
      new_rate                = golden_rate;
      new_count               = 2'd0;
      new_integrator          = golden_integrator;
      new_code_rate           = golden_code_rate;
      new_code_integrator     = golden_code_integrator;
      new_ref_integrator      = golden_integrator;
      new_ref_code_integrator = golden_code_integrator;
    end else if (passed) begin
      new_rate                = rate_new;
      new_count               = 2'd0;
      new_integrator          = integrator_new;
      new_code_rate           = code_rate_new;
      new_code_integrator     = code_integrator_new;
      new_ref_integrator      = integrator_new;
      new_ref_code_integrator = code_integrator_new;
    end else begin
      new_rate                = rate_new;
      new_count               = state_count + 2'd1;
      new_integrator          = integrator_new;
      new_code_rate           = code_rate_new;
      new_code_integrator     = code_integrator_new;
      new_ref_integrator      = ref_next_carrier;
      new_ref_code_integrator = ref_next_code;
    end
  end

  // WRITE DATA AND RATES
  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      lsa_wdata <= '0;
      lsb_wdata <= '0;
      gda_wdata <= '0;
      gdb_wdata <= '0;
      ref_wdata <= '0;
      rate_bus  <= '0;
    end else if (start_go) begin
      lsa_wdata <= {25'd0, center_carrier_sel};
      lsb_wdata <= {25'd0, center_code_sel};
      gda_wdata <= {25'd0, center_carrier_sel};
      gdb_wdata <= {25'd0, center_code_sel};
      ref_wdata <= '0;
      rate_bus  <= {center_code_sel, center_carrier_sel};
    end else if (start_active && start_step == 3'd1) begin
      lsa_wdata <= '0;
      gda_wdata <= '0;
      ref_wdata <= '0;
    end else if (at_step[16]) begin
      lsa_wdata <= {23'd0, new_count, new_rate};
      lsb_wdata <= {new_code_integrator, new_code_rate};
      gda_wdata <= {25'd0, golden_update ? new_rate : golden_rate};
      gdb_wdata <= golden_update ? {new_code_integrator, new_code_rate} : {golden_code_integrator, golden_code_rate};
      ref_wdata <= {1'b0, new_ref_integrator};
      rate_bus  <= {new_code_rate, new_rate};
    end else if (at_step[17]) begin
      lsa_wdata <= {32'd0, new_integrator};
      gda_wdata <= {32'd0, golden_update ? new_integrator : golden_integrator};
      ref_wdata <= {1'b0, new_ref_code_integrator};
    end
  end

  // EVENTS
  logic [9:0]  event_found;
  logic [5:0]  first_single;
  logic [5:0]  first_double;
  logic [3:0]  event_channel;
  logic        event_accept;
  logic [3:0]  event_index;
  logic [14:0] event_next;
  logic [15:0] event_double_all;

  // Error flags in read order: lsa 0, lsa 1, lsb, gda 0, gda 1, gdb, ref 0, ref 1, dump 0, dump 1.
  logic [9:0] read_single;
  logic [9:0] read_double;

  assign read_single = {mem_single[5], first_single[5], mem_single[4], first_single[4], first_single[3], mem_single[2], first_single[2], first_single[1], mem_single[0], first_single[0]};
  assign read_double = {mem_double[5], first_double[5], mem_double[4], first_double[4], first_double[3], mem_double[2], first_double[2], first_double[1], mem_double[0], first_double[0]};
  assign event_found = read_single | read_double;

  assign event_accept = !event_valid || event_ready;

  always_comb begin
    event_index = '0;
    for (int i = 10; i >= 0; i--) begin
      if (event_mask[i]) begin
        event_index = 4'(i);
      end
    end
  end

  assign event_double_all = 16'(event_double);

  always_comb begin
    if (event_index == 4'd10) begin
      event_next = {3'd1, event_channel, 8'd0};
    end else begin
      event_next = {event_double_all[event_index] ? 3'd3 : 3'd2, EVENT_MACRO[4*event_index +: 4], event_channel, 3'd0, EVENT_WORD[event_index]};
    end
  end

  always_comb begin
    event_mask_next = event_mask;
    if (event_accept && !event_clear) begin
      event_mask_next[event_index] = 1'b0;
    end
    if (at_step[6]) begin
      event_mask_next[9:0] = event_found;
    end
    if (at_step[16] && reload) begin
      event_mask_next[10] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_single  <= '0;
      first_double  <= '0;
      event_double  <= '0;
      event_mask    <= '0;
      event_channel <= '0;
      event_valid   <= 1'b0;
      event_data    <= '0;
      uncorrectable <= 1'b0;
      reload_pulse  <= 1'b0;
    end else begin
      event_mask    <= event_mask_next;
      uncorrectable <= at_step[6] && read_double != '0;
      reload_pulse  <= at_step[16] && reload;

      if (at_step[5]) begin
        first_single <= mem_single;
        first_double <= mem_double;
      end

      if (at_step[6]) begin
        event_double  <= read_double;
        event_channel <= channel;
      end

      if (event_accept) begin
        event_valid <= !event_clear;
        event_data  <= event_next;
      end
    end
  end

  // OCCUPANCY
  logic       occupancy_run;
  logic [7:0] occupancy;
  logic       take_ready;

  assign take_ready = engine_free && event_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_run       <= 1'b0;
      occupancy           <= '0;
      update_cycles_valid <= 1'b0;
      update_cycles       <= '0;
    end else begin
      update_cycles_valid <= occupancy_run && take_ready;
      if (occupancy_run && take_ready) begin
        update_cycles <= occupancy;
      end

      if (take_go) begin
        occupancy_run <= 1'b1;
        occupancy     <= 8'd1;
      end else if (take_ready) begin
        occupancy_run <= 1'b0;
      end else if (occupancy_run && occupancy != 8'hFF) begin
        occupancy <= occupancy + 8'd1;
      end
    end
  end

  // START AND UPDATE EXCLUSION
  // A start writes its state only while no update is in flight, so no update that read the old
  // state can write it back over the start state.
  start_during_update: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_active && update_active));

endmodule
