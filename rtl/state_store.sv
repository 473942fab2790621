// State memory ports with SEC-DED coding, arbitration, zero fill, scrubbing and error injection.
module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        fill_done,
  input  logic        lsa_en,
  input  logic        lsa_we,
  input  logic [7:0]  lsa_addr,
  input  logic        lsa_check,
  input  logic [56:0] lsa_wdata,
  output logic [56:0] lsa_rdata,
  input  logic        lsb_en,
  input  logic        lsb_we,
  input  logic [7:0]  lsb_addr,
  input  logic        lsb_check,
  input  logic [56:0] lsb_wdata,
  output logic [56:0] lsb_rdata,
  input  logic        gda_en,
  input  logic        gda_we,
  input  logic [7:0]  gda_addr,
  input  logic        gda_check,
  input  logic [56:0] gda_wdata,
  output logic [56:0] gda_rdata,
  input  logic        gdb_en,
  input  logic        gdb_we,
  input  logic [7:0]  gdb_addr,
  input  logic        gdb_check,
  input  logic [56:0] gdb_wdata,
  output logic [56:0] gdb_rdata,
  input  logic        ref_en,
  input  logic        ref_we,
  input  logic [7:0]  ref_addr,
  input  logic        ref_check,
  input  logic [25:0] ref_wdata,
  output logic [25:0] ref_rdata,
  input  logic        dump_en,
  input  logic [7:0]  dump_addr,
  input  logic        dump_check,
  output logic [59:0] dump_rdata,
  input  logic [5:0]  engine_enable_copy,   // lsa, lsb, gda, gdb, ref, dump
  input  logic        engine_error,
  output logic [5:0]  eng_single,
  output logic [5:0]  eng_double,
  input  logic        busy_valid,
  input  logic [3:0]  busy_channel,
  input  logic        dm_req,
  input  logic        dm_req_copy,
  input  logic [7:0]  dm_addr,
  input  logic        dm_check,
  input  logic [59:0] dm_wdata,
  output logic        dm_gnt,
  input  logic        mw_req,
  input  logic        mw_req_copy,
  input  logic        mw_bank,
  input  logic [7:0]  mw_addr,
  input  logic        mw_check,
  input  logic [30:0] mw_wdata,
  output logic        mw_gnt,
  input  logic        ev_req,
  input  logic        ev_req_copy,
  input  logic        ev_we,
  input  logic [7:0]  ev_addr,
  input  logic        ev_check,
  input  logic [14:0] ev_wdata,
  output logic        ev_gnt,
  output logic        ev_rvalid,
  output logic [15:0] ev_rdata,
  input  logic        host_req,
  input  logic [3:0]  host_macro,
  input  logic [7:0]  host_addr,
  input  logic        host_half,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        scrub_enable,
  input  logic [15:0] scrub_interval,
  input  logic        inject_armed,
  input  logic [3:0]  inject_macro,
  input  logic [7:0]  inject_addr,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  input  logic        inject_double,
  output logic        inject_done,
  output logic        event_valid,
  output logic [14:0] event_data,
  input  logic        event_ready,
  output logic        uncorrectable,
  output logic        command_error,
  output logic [8:0]  mem_men,
  output logic [8:0]  mem_wen,
  output logic [8:0]  mem_ren,
  output logic [71:0] mem_addr,
  output logic [8:0]  mem_check,
  output logic [63:0] mem_din_lsa,
  output logic [63:0] mem_din_lsb,
  output logic [63:0] mem_din_gda,
  output logic [63:0] mem_din_gdb,
  output logic [63:0] mem_din_dump,
  output logic [31:0] mem_din_ref,
  output logic [31:0] mem_din_mb0,
  output logic [31:0] mem_din_mb1,
  output logic [15:0] mem_din_evt,
  input  logic [63:0] mem_dout_lsa,
  input  logic [63:0] mem_dout_lsb,
  input  logic [63:0] mem_dout_gda,
  input  logic [63:0] mem_dout_gdb,
  input  logic [63:0] mem_dout_dump,
  input  logic [31:0] mem_dout_ref,
  input  logic [31:0] mem_dout_mb0,
  input  logic [31:0] mem_dout_mb1,
  input  logic [15:0] mem_dout_evt,
  input  logic [5:0]  mem_poison,        // lsa, lsb, gda, gdb, ref, dump
  input  logic [39:0] mem_dout_address   // lsa, lsb, gda, gdb, ref
);

  // macro numbers of the memory window
  localparam int LSA  = 0;
  localparam int LSB  = 1;
  localparam int GDA  = 2;
  localparam int GDB  = 3;
  localparam int DUMP = 4;
  localparam int REF  = 5;
  localparam int MB0  = 6;
  localparam int MB1  = 7;
  localparam int EVT  = 8;

  // GATES IN RESET
  // Every clock gate stays open while its bank is in reset. The clear needs no clock in silicon,
  // but a simulation that starts with the reset already low has no edge on it, and a closed bank
  // would keep its initial value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // ZERO FILL
  // The fill writes every word of all nine macros, so fill_active and fill_done are each held
  // twice. A write needs both copies of fill_active and a fill starts only with fill_done clear in
  // both. A disagreement of either pair stops the fill and blocks every client until the next reset,
  // so a fill_done upset can never start a second fill over live state.
  logic       fill_active;
  logic       fill_active_copy;
  logic       fill_done_copy;
  logic       fill_stopped;
  logic       fill_write;
  logic       fill_disagree;
  logic [7:0] fill_address;
  logic [7:0] fill_next_address;
  logic       fill_address_parity;    // parity of fill_address, stepped with it

  assign fill_write        = fill_active & fill_active_copy;
  assign fill_disagree     = (fill_active ^ fill_active_copy) | (fill_done ^ fill_done_copy);
  assign fill_next_address = fill_address + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active         <= 1'b0;
      fill_active_copy    <= 1'b0;
      fill_stopped        <= 1'b0;
      fill_done           <= 1'b0;
      fill_done_copy      <= 1'b0;
      fill_address        <= 8'd0;
      fill_address_parity <= 1'b0;
    end else if (fill_disagree) begin
      fill_active      <= 1'b0;
      fill_active_copy <= 1'b0;
      fill_done        <= 1'b0;
      fill_done_copy   <= 1'b0;
      fill_stopped     <= 1'b1;
    end else if (fill_write) begin
      fill_address        <= fill_next_address;
      fill_address_parity <= fill_address_parity ^ (^(fill_address ^ fill_next_address));
      if (fill_address == 8'd255) begin
        fill_active      <= 1'b0;
        fill_active_copy <= 1'b0;
        fill_done        <= 1'b1;
        fill_done_copy   <= 1'b1;
      end
    end else if (!fill_done && !fill_stopped) begin
      fill_active      <= 1'b1;
      fill_active_copy <= 1'b1;
    end
  end

  // HOST REQUEST
  // The request is held from host_req until the cycle of host_ack, so a level request is taken once.
  logic       host_busy;
  logic       host_pending;
  logic [3:0] host_macro_held;
  logic [7:0] host_addr_held;
  logic       host_half_held;
  logic       host_check;        // parity of the held macro number and address
  logic       host_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy       <= 1'b0;
      host_pending    <= 1'b0;
      host_macro_held <= 4'd0;
      host_addr_held  <= 8'd0;
      host_half_held  <= 1'b0;
      host_check      <= 1'b0;
    end else begin
      if (host_req && !host_busy) begin
        host_busy       <= 1'b1;
        host_pending    <= 1'b1;
        host_macro_held <= host_macro;
        host_addr_held  <= host_addr;
        host_half_held  <= host_half;
        host_check      <= ^{host_macro, host_addr};
      end else begin
        if (host_issue) begin
          host_pending <= 1'b0;
        end
        if (host_ack) begin
          host_busy <= 1'b0;
        end
      end
    end
  end

  // ENGINE REQUESTS
  logic [3:0]  state_en;
  logic [3:0]  state_we;
  logic [3:0]  state_check;
  logic [7:0]  state_addr  [4];
  logic [56:0] state_wdata [4];

  assign state_en       = {gdb_en, gda_en, lsb_en, lsa_en};
  assign state_we       = {gdb_we, gda_we, lsb_we, lsa_we};
  assign state_check    = {gdb_check, gda_check, lsb_check, lsa_check};
  assign state_addr[0]  = lsa_addr;
  assign state_addr[1]  = lsb_addr;
  assign state_addr[2]  = gda_addr;
  assign state_addr[3]  = gdb_addr;
  assign state_wdata[0] = lsa_wdata;
  assign state_wdata[1] = lsb_wdata;
  assign state_wdata[2] = gda_wdata;
  assign state_wdata[3] = gdb_wdata;

  // SCRUBBER STATE
  logic [2:0]  scrub_slot;       // next macro to scrub: lsa, lsb, gda, gdb, ref
  logic [7:0]  scrub_address;
  logic [15:0] scrub_elapsed;    // cycles since the last scrub read
  logic        scrub_fix;        // an error waits for its write-back or its event
  logic        scrub_fix_copy;
  logic        fix_ready;        // both copies of scrub_fix set
  logic        fix_disagree;
  logic [2:0]  fix_slot;
  logic        fix_slot_parity;
  logic [7:0]  fix_address;
  logic [7:0]  fix_tag;          // address of the word that the hold was loaded from
  logic        fix_unbound;
  logic        fix_double;
  logic        fix_touched;
  logic [63:0] fix_code;         // corrected word, encoded again
  logic        scrub_read_want;
  logic        scrub_write_want;
  logic [8:0]  scrub_want;
  logic [7:0]  scrub_pin_address;

  function automatic logic [3:0] slot_macro(input logic [2:0] slot);
    return (slot == 3'd4) ? 4'(REF) : {1'b0, slot};
  endfunction

  function automatic logic busy_hit(input logic valid, input logic [3:0] channel, input logic [3:0] address_channel);
    return valid && (channel == address_channel);
  endfunction

  // REQUEST COPIES
  // Every client request enable is held in two flops. Either one claims the macro, and a command
  // whose two flops disagree reaches its wrapper with men alone, which the wrapper blocks, poisons
  // and counts. A dropped enable therefore cannot lose a write unseen.
  logic [5:0] engine_enable;      // lsa, lsb, gda, gdb, ref, dump
  logic [5:0] engine_agree;
  logic       dm_any;
  logic       dm_agree;
  logic       mw_any;
  logic       mw_agree;
  logic       ev_any;
  logic       ev_agree;

  assign engine_enable = {dump_en, ref_en, gdb_en, gda_en, lsb_en, lsa_en} | engine_enable_copy;
  assign engine_agree  = {dump_en, ref_en, gdb_en, gda_en, lsb_en, lsa_en} & engine_enable_copy;
  assign dm_any        = dm_req | dm_req_copy;
  assign dm_agree      = dm_req & dm_req_copy;
  assign mw_any        = mw_req | mw_req_copy;
  assign mw_agree      = mw_req & mw_req_copy;
  assign ev_any        = ev_req | ev_req_copy;
  assign ev_agree      = ev_req & ev_req_copy;

  // ARBITRATION
  // Fill excludes everything, then the engine, the gather, the measurement writer
  // and the event logger, then the host window, then the scrubber.
  logic [8:0] higher;
  logic [8:0] host_target;
  logic [8:0] host_sel;
  logic [8:0] scrub_sel;
  logic       host_valid_macro;
  logic [3:0] engine_state_sel;
  logic       engine_ref_sel;
  logic       engine_dump_sel;
  logic       dm_sel;
  logic       mw_sel;
  logic       ev_sel;

  assign engine_state_sel = engine_enable[3:0] & {4{fill_done}};
  assign engine_ref_sel   = engine_enable[4] & fill_done;
  assign engine_dump_sel  = engine_enable[5] & fill_done;
  assign dm_sel           = dm_any & fill_done & ~engine_enable[5];
  assign mw_sel           = mw_any & fill_done;
  assign ev_sel           = ev_any & fill_done;
  assign dm_gnt           = dm_sel;
  assign mw_gnt           = mw_sel;
  assign ev_gnt           = ev_sel;

  assign higher[LSA]  = engine_enable[0];
  assign higher[LSB]  = engine_enable[1];
  assign higher[GDA]  = engine_enable[2];
  assign higher[GDB]  = engine_enable[3];
  assign higher[DUMP] = engine_enable[5] | dm_any;
  assign higher[REF]  = engine_enable[4];
  assign higher[MB0]  = mw_any & ~mw_bank;
  assign higher[MB1]  = mw_any & mw_bank;
  assign higher[EVT]  = ev_any;

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      host_target[m] = host_pending && fill_done && (host_macro_held == 4'(m));
    end
  end

  assign host_sel         = host_target & ~higher;
  assign host_valid_macro = host_macro_held <= 4'(EVT);
  // a window macro number beyond the event log answers 0 without an access
  assign host_issue       = host_pending && fill_done && ((|host_sel) || !host_valid_macro);

  always_comb begin
    scrub_want = '0;
    if (scrub_read_want) begin
      scrub_want[slot_macro(scrub_slot)] = 1'b1;
    end
    if (scrub_write_want) begin
      scrub_want[slot_macro(fix_slot)] = 1'b1;
    end
  end

  assign scrub_sel         = scrub_want & ~higher & ~host_target;
  assign scrub_pin_address = scrub_fix ? fix_address : scrub_address;

  // MACRO PINS
  logic [3:0] state_men;
  logic [3:0] state_wen;
  logic [3:0] state_ren;
  logic [7:0] state_pin_address [4];
  logic       ref_men;
  logic       ref_wen;
  logic       ref_ren;
  logic [7:0] ref_pin_address;
  logic       dump_men;
  logic       dump_wen;
  logic       dump_ren;
  logic [7:0] dump_pin_address;
  logic [7:0] meas_pin_address;
  logic       event_men;
  logic       event_wen;
  logic       event_ren;
  logic [7:0] event_pin_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      state_men[m] = fill_write | engine_state_sel[m] | host_sel[m] | scrub_sel[m];
      state_wen[m] = fill_write | (engine_state_sel[m] & engine_agree[m] & state_we[m]) | (scrub_sel[m] & scrub_fix);
      state_ren[m] = (engine_state_sel[m] & engine_agree[m] & ~state_we[m]) | host_sel[m] | (scrub_sel[m] & ~scrub_fix);
      if (fill_write) begin
        state_pin_address[m] = fill_address;
      end else if (engine_state_sel[m]) begin
        state_pin_address[m] = state_addr[m];
      end else if (host_sel[m]) begin
        state_pin_address[m] = host_addr_held;
      end else begin
        state_pin_address[m] = scrub_pin_address;
      end
    end
  end

  assign ref_men = fill_write | engine_ref_sel | host_sel[REF] | scrub_sel[REF];
  assign ref_wen = fill_write | (engine_ref_sel & engine_agree[4] & ref_we) | (scrub_sel[REF] & scrub_fix);
  assign ref_ren = (engine_ref_sel & engine_agree[4] & ~ref_we) | host_sel[REF] | (scrub_sel[REF] & ~scrub_fix);

  always_comb begin
    if (fill_write) begin
      ref_pin_address = fill_address;
    end else if (engine_ref_sel) begin
      ref_pin_address = ref_addr;
    end else if (host_sel[REF]) begin
      ref_pin_address = host_addr_held;
    end else begin
      ref_pin_address = scrub_pin_address;
    end
  end

  assign dump_men = fill_write | engine_dump_sel | dm_sel | host_sel[DUMP];
  assign dump_wen = fill_write | (dm_sel & dm_agree);
  assign dump_ren = (engine_dump_sel & engine_agree[5]) | host_sel[DUMP];

  always_comb begin
    if (fill_write) begin
      dump_pin_address = fill_address;
    end else if (engine_dump_sel) begin
      dump_pin_address = dump_addr;
    end else if (dm_sel) begin
      dump_pin_address = dm_addr;
    end else begin
      dump_pin_address = host_addr_held;
    end
  end

  assign meas_pin_address  = fill_write ? fill_address : (mw_sel ? mw_addr : host_addr_held);
  assign event_men         = fill_write | ev_sel | host_sel[EVT];
  assign event_wen         = fill_write | (ev_sel & ev_agree & ev_we);
  assign event_ren         = (ev_sel & ev_agree & ~ev_we) | host_sel[EVT];
  assign event_pin_address = fill_write ? fill_address : (ev_sel ? ev_addr : host_addr_held);

  assign mem_men = {event_men,
                    fill_write | (mw_sel & mw_bank) | host_sel[MB1],
                    fill_write | (mw_sel & ~mw_bank) | host_sel[MB0],
                    ref_men,
                    dump_men,
                    state_men};
  assign mem_wen = {event_wen,
                    fill_write | (mw_sel & mw_agree & mw_bank),
                    fill_write | (mw_sel & mw_agree & ~mw_bank),
                    ref_wen,
                    dump_wen,
                    state_wen};
  assign mem_ren = {event_ren,
                    host_sel[MB1],
                    host_sel[MB0],
                    ref_ren,
                    dump_ren,
                    state_ren};
  assign mem_addr = {event_pin_address,
                     meas_pin_address,
                     meas_pin_address,
                     ref_pin_address,
                     dump_pin_address,
                     state_pin_address[3],
                     state_pin_address[2],
                     state_pin_address[1],
                     state_pin_address[0]};

  // COMMAND CHECK
  // Every granted command reaches its wrapper with check = ^{wen, addr}. The client bits hold the
  // parity of their enable too, which the grant fixes at 1: the engine and logger bits are inverted
  // for it, and in the gather and measurement bits it cancels against wen = 1. The host bit holds
  // the macro number and the writer bit its bank, so each adds the parity of the number or bank
  // that the macro implies (macros 1, 2, 4, 7 and 8 are odd, bank 1 for MB1).
  logic       fill_check;
  logic       scrub_check;
  logic [3:0] state_pin_check;
  logic       ref_pin_check;
  logic       dump_pin_check;
  logic       mb0_pin_check;
  logic       mb1_pin_check;
  logic       event_pin_check;

  assign fill_check  = ^{1'b1, fill_address_parity};
  assign scrub_check = ^{scrub_fix, scrub_pin_address};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (fill_write) begin
        state_pin_check[m] = fill_check;
      end else if (engine_state_sel[m]) begin
        state_pin_check[m] = ~state_check[m];
      end else if (host_sel[m]) begin
        state_pin_check[m] = host_check ^ (^4'(m));
      end else begin
        state_pin_check[m] = scrub_sel[m] & scrub_check;
      end
    end
  end

  always_comb begin
    if (fill_write) begin
      ref_pin_check = fill_check;
    end else if (engine_ref_sel) begin
      ref_pin_check = ~ref_check;
    end else if (host_sel[REF]) begin
      ref_pin_check = host_check;
    end else begin
      ref_pin_check = scrub_sel[REF] & scrub_check;
    end
  end

  always_comb begin
    if (fill_write) begin
      dump_pin_check = fill_check;
    end else if (engine_dump_sel) begin
      dump_pin_check = ~dump_check;
    end else if (dm_sel) begin
      dump_pin_check = dm_check;
    end else begin
      dump_pin_check = host_sel[DUMP] & ~host_check;
    end
  end

  assign mb0_pin_check   = fill_write ? fill_check : ((mw_sel & ~mw_bank) ? mw_check : (host_sel[MB0] & host_check));
  assign mb1_pin_check   = fill_write ? fill_check : ((mw_sel & mw_bank) ? ~mw_check : (host_sel[MB1] & ~host_check));
  assign event_pin_check = fill_write ? fill_check : (ev_sel ? ~ev_check : (host_sel[EVT] & ~host_check));

  assign mem_check = {event_pin_check,
                      mb1_pin_check,
                      mb0_pin_check,
                      ref_pin_check,
                      dump_pin_check,
                      state_pin_check};

  // WRITE ENCODING
  // The engine data is encoded before the select, and the scrubber keeps its word encoded,
  // so only a multiplexer sits between the arbitration and the macro data pins.
  logic [63:0] state_code [4];
  logic [63:0] state_word [4];
  logic [31:0] ref_code;
  logic [31:0] ref_word;
  logic [63:0] dump_word;
  logic [31:0] meas_word;
  logic [15:0] event_word;

  for (genvar m = 0; m < 4; m++) begin : gen_state_encode
    secded_encode #(
      .CODE_WIDTH (64)
    ) u_encode (
      .data (state_wdata[m]),
      .code (state_code[m])
    );

    // zero data encodes to the all-zero word
    always_comb begin
      if (fill_write) begin
        state_word[m] = '0;
      end else if (engine_state_sel[m]) begin
        state_word[m] = state_code[m];
      end else begin
        state_word[m] = fix_code;
      end
    end
  end

  secded_encode #(
    .CODE_WIDTH (32)
  ) u_ref_encode (
    .data (ref_wdata),
    .code (ref_code)
  );

  assign ref_word   = fill_write ? '0 : (engine_ref_sel ? ref_code : fix_code[31:0]);
  assign dump_word  = fill_write ? '0 : {^dm_wdata, 3'b000, dm_wdata};
  assign meas_word  = fill_write ? '0 : {^mw_wdata, mw_wdata};
  assign event_word = fill_write ? '0 : {^ev_wdata, ev_wdata};

  // ERROR INJECTION
  logic        inject_spent;
  logic        inject_live;
  logic [63:0] flip_mask;
  logic [8:0]  inject_hit;
  logic [63:0] flip [9];

  assign inject_live = inject_armed & ~inject_spent;
  assign flip_mask   = (64'd1 << inject_bit_a) ^ (inject_double ? (64'd1 << inject_bit_b) : 64'd0);

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      inject_hit[m] = inject_live && mem_wen[m] && (inject_macro == 4'(m)) && (mem_addr[8*m +: 8] == inject_addr);
      flip[m]       = inject_hit[m] ? flip_mask : 64'd0;
    end
  end

  assign mem_din_lsa  = state_word[0] ^ flip[LSA];
  assign mem_din_lsb  = state_word[1] ^ flip[LSB];
  assign mem_din_gda  = state_word[2] ^ flip[GDA];
  assign mem_din_gdb  = state_word[3] ^ flip[GDB];
  assign mem_din_dump = dump_word ^ flip[DUMP];
  assign mem_din_ref  = ref_word ^ flip[REF][31:0];
  assign mem_din_mb0  = meas_word ^ flip[MB0][31:0];
  assign mem_din_mb1  = meas_word ^ flip[MB1][31:0];
  assign mem_din_evt  = event_word ^ flip[EVT][15:0];

  // The armed bit is cleared by the register one cycle after inject_done, so hold off until it falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      inject_done  <= 1'b0;
    end else begin
      inject_done <= |inject_hit;
      if (|inject_hit) begin
        inject_spent <= 1'b1;
      end else if (!inject_armed) begin
        inject_spent <= 1'b0;
      end
    end
  end

  // READ TAGS
  // A read issued in cycle t passes the wrapper's command register and has its word in the
  // wrapper's DOUT register in cycle t+3. The poison of an engine command is tagged by its enable
  // alone, because an upset of the engine's write flag can turn a read into a blocked write that
  // the engine still takes as its read.
  logic [5:0] engine_read_issue;   // lsa, lsb, gda, gdb, ref, dump
  logic [5:0] engine_read_command;
  logic [5:0] engine_read_delay;
  logic [5:0] engine_read_data;
  logic [5:0] engine_access_issue;
  logic [5:0] engine_access_command;
  logic [5:0] engine_access_delay;
  logic [5:0] engine_access_data;
  logic       host_read_command;
  logic       host_read_delay;
  logic       host_read_data;
  logic       event_read_command;
  logic       event_read_delay;
  logic       event_read_data;

  assign engine_read_issue   = {engine_dump_sel, engine_ref_sel & ~ref_we, engine_state_sel & ~state_we};
  assign engine_access_issue = {engine_dump_sel, engine_ref_sel, engine_state_sel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_command   <= '0;
      engine_read_delay     <= '0;
      engine_read_data      <= '0;
      engine_access_command <= '0;
      engine_access_delay   <= '0;
      engine_access_data    <= '0;
      host_read_command     <= 1'b0;
      host_read_delay       <= 1'b0;
      host_read_data        <= 1'b0;
      event_read_command    <= 1'b0;
      event_read_delay      <= 1'b0;
      event_read_data       <= 1'b0;
    end else begin
      engine_read_command   <= engine_read_issue;
      engine_read_delay     <= engine_read_command;
      engine_read_data      <= engine_read_delay;
      engine_access_command <= engine_access_issue;
      engine_access_delay   <= engine_access_command;
      engine_access_data    <= engine_access_delay;
      host_read_command     <= host_issue;
      host_read_delay       <= host_read_command;
      host_read_data        <= host_read_delay;
      event_read_command    <= ev_sel & ~ev_we;
      event_read_delay      <= event_read_command;
      event_read_data       <= event_read_delay;
    end
  end

  // SCRUB PIPELINE
  logic       scrub_issue;
  logic       command_valid;
  logic [2:0] command_slot;
  logic       command_slot_parity;
  logic [7:0] command_address;
  logic       delay_valid;
  logic [2:0] delay_slot;
  logic       delay_slot_parity;
  logic [7:0] delay_address;
  logic       delay_touched;
  logic       data_valid;
  logic [2:0] data_slot;
  logic       data_slot_parity;
  logic [7:0] data_address;
  logic       data_touched;
  logic       check_valid;
  logic [2:0] check_slot;
  logic       check_slot_parity;
  logic [7:0] check_address;
  logic       check_touched;
  logic       check_single;
  logic       check_double;
  logic       check_error;
  logic [4:0] data_on_slot;

  assign scrub_issue = |(scrub_sel & ~{9{scrub_fix}});
  assign check_error = check_valid & (check_single | check_double);

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      data_on_slot[s] = data_valid && (data_slot == 3'(s));
    end
  end

  // DECODE
  logic [56:0] state_corrected [4];
  logic [3:0]  state_single;
  logic [3:0]  state_double;
  logic [25:0] ref_corrected;
  logic        ref_single;
  logic        ref_double;
  logic [63:0] state_dout [4];

  assign state_dout[0] = mem_dout_lsa;
  assign state_dout[1] = mem_dout_lsb;
  assign state_dout[2] = mem_dout_gda;
  assign state_dout[3] = mem_dout_gdb;

  for (genvar m = 0; m < 4; m++) begin : gen_state_decode
    secded_decode #(
      .CODE_WIDTH (64)
    ) u_decode (
      .code         (state_dout[m]),
      .data         (state_corrected[m]),
      .single_error (state_single[m]),
      .double_error (state_double[m])
    );
  end

  secded_decode #(
    .CODE_WIDTH (32)
  ) u_ref_decode (
    .code         (mem_dout_ref),
    .data         (ref_corrected),
    .single_error (ref_single),
    .double_error (ref_double)
  );

  // READ RESULTS
  // A poisoned word comes from a blocked command and counts as a double error.
  logic [56:0] state_rdata    [4];
  logic [7:0]  state_raddress [4];
  logic [7:0]  ref_raddress;
  logic [4:0]  slot_single;
  logic [4:0]  slot_double;

  assign slot_single = {ref_single, state_single};
  assign slot_double = {ref_double, state_double} | mem_poison[4:0];
  assign lsa_rdata   = state_rdata[0];
  assign lsb_rdata   = state_rdata[1];
  assign gda_rdata   = state_rdata[2];
  assign gdb_rdata   = state_rdata[3];

  for (genvar m = 0; m < 4; m++) begin : gen_state_result
    logic clk_result;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (in_reset | engine_read_data[m] | data_on_slot[m]),
      .test_enable (scan_en),
      .clk_gated   (clk_result)
    );

    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        state_rdata[m]    <= '0;
        state_raddress[m] <= 8'd0;
      end else begin
        state_rdata[m]    <= state_corrected[m];
        state_raddress[m] <= mem_dout_address[8*m +: 8];
      end
    end
  end

  logic clk_ref_result;
  logic clk_dump_result;

  clock_gate u_ref_result_gate (
    .clk         (clk),
    .enable      (in_reset | engine_read_data[4] | data_on_slot[4]),
    .test_enable (scan_en),
    .clk_gated   (clk_ref_result)
  );

  clock_gate u_dump_result_gate (
    .clk         (clk),
    .enable      (in_reset | engine_read_data[5]),
    .test_enable (scan_en),
    .clk_gated   (clk_dump_result)
  );

  always_ff @(posedge clk_ref_result or negedge rst_n) begin
    if (!rst_n) begin
      ref_rdata    <= '0;
      ref_raddress <= 8'd0;
    end else begin
      ref_rdata    <= ref_corrected;
      ref_raddress <= mem_dout_address[32 +: 8];
    end
  end

  always_ff @(posedge clk_dump_result or negedge rst_n) begin
    if (!rst_n) begin
      dump_rdata <= '0;
    end else begin
      dump_rdata <= mem_dout_dump[59:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_single <= '0;
      eng_double <= '0;
    end else begin
      eng_single <= engine_read_data & {1'b0, slot_single};
      eng_double <= (engine_read_data & {(^mem_dout_dump) | mem_poison[5], slot_double}) | (engine_access_data & mem_poison);
    end
  end

  // HOST AND EVENT READ DATA
  logic [63:0] host_word;

  always_comb begin
    case (host_macro_held)
      4'(LSA):  host_word = mem_dout_lsa;
      4'(LSB):  host_word = mem_dout_lsb;
      4'(GDA):  host_word = mem_dout_gda;
      4'(GDB):  host_word = mem_dout_gdb;
      4'(DUMP): host_word = mem_dout_dump;
      4'(REF):  host_word = {32'd0, mem_dout_ref};
      4'(MB0):  host_word = {32'd0, mem_dout_mb0};
      4'(MB1):  host_word = {32'd0, mem_dout_mb1};
      4'(EVT):  host_word = {48'd0, mem_dout_evt};
      default:  host_word = 64'd0;
    endcase
  end

  logic clk_host_result;
  logic clk_event_result;

  clock_gate u_host_result_gate (
    .clk         (clk),
    .enable      (in_reset | host_read_data),
    .test_enable (scan_en),
    .clk_gated   (clk_host_result)
  );

  clock_gate u_event_result_gate (
    .clk         (clk),
    .enable      (in_reset | event_read_data),
    .test_enable (scan_en),
    .clk_gated   (clk_event_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack  <= 1'b0;
      ev_rvalid <= 1'b0;
    end else begin
      host_ack  <= host_read_data;
      ev_rvalid <= event_read_data;
    end
  end

  always_ff @(posedge clk_host_result or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= host_half_held ? host_word[63:32] : host_word[31:0];
    end
  end

  always_ff @(posedge clk_event_result or negedge rst_n) begin
    if (!rst_n) begin
      ev_rdata <= '0;
    end else begin
      ev_rdata <= mem_dout_evt;
    end
  end

  // WRITE-BACK ENCODING
  logic [63:0] fix_state_code;
  logic [31:0] fix_ref_code;

  secded_encode #(
    .CODE_WIDTH (64)
  ) u_fix_encode (
    .data (state_rdata[check_slot[1:0]]),
    .code (fix_state_code)
  );

  secded_encode #(
    .CODE_WIDTH (32)
  ) u_fix_ref_encode (
    .data (ref_rdata),
    .code (fix_ref_code)
  );

  // SCRUB SCHEDULE
  logic        scrub_due;
  logic        scrub_ready;
  logic        scrub_skip;
  logic [15:0] interval;
  logic        fix_cancel;
  logic        fix_commit;
  logic [2:0]  fix_next_slot;
  logic [7:0]  fix_next_address;
  logic [2:0]  scrub_next_slot;
  logic [7:0]  scrub_next_address;
  logic        repeat_double;
  logic        last_double_valid;
  logic [2:0]  last_double_slot;
  logic [7:0]  last_double_address;

  // The interval is registered here because it comes from the host registers across the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'd1;
    end else begin
      interval <= (scrub_interval == 16'd0) ? 16'd1 : scrub_interval;
    end
  end

  assign scrub_due = scrub_elapsed >= interval;

  // A read is not issued while an error is handled; reads behind an error are dropped and repeated.
  // Words of the channel in flight are passed over one a cycle, since its update rewrites them.
  assign scrub_ready     = scrub_enable && fill_done && scrub_due && !scrub_fix && !check_error;
  assign scrub_skip      = scrub_ready && busy_hit(busy_valid, busy_channel, scrub_address[7:4]);
  assign scrub_read_want = scrub_ready && !busy_hit(busy_valid, busy_channel, scrub_address[7:4]);

  // An update or start of the channel since the read cancels the write-back and the event, and so
  // does a hold that did not come from the read of its own address and macro.
  assign fix_ready        = scrub_fix & scrub_fix_copy;
  assign fix_disagree     = scrub_fix ^ scrub_fix_copy;
  assign fix_unbound      = (fix_tag != fix_address) || ((^fix_slot) != fix_slot_parity);
  assign fix_cancel       = scrub_fix && (fix_touched || busy_hit(busy_valid, busy_channel, fix_address[7:4]) || fix_unbound);
  assign scrub_write_want = fix_ready && !fix_cancel && !fix_double && !event_valid;
  assign fix_commit       = fix_ready && !fix_cancel && !event_valid && (fix_double || (|scrub_sel));

  // A bad word that the scrubber already logged is passed over quietly until another one is logged.
  assign repeat_double = fix_double && last_double_valid && (last_double_slot == fix_slot) && (last_double_address == fix_address);

  assign scrub_next_slot    = (scrub_address != 8'd255) ? scrub_slot : ((scrub_slot == 3'd4) ? 3'd0 : scrub_slot + 3'd1);
  assign scrub_next_address = scrub_address + 8'd1;
  assign fix_next_slot      = (fix_address != 8'd255) ? fix_slot : ((fix_slot == 3'd4) ? 3'd0 : fix_slot + 3'd1);
  assign fix_next_address   = fix_address + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_slot    <= 3'd0;
      scrub_address <= 8'd0;
      scrub_elapsed <= 16'd0;
      command_valid       <= 1'b0;
      command_slot        <= 3'd0;
      command_slot_parity <= 1'b0;
      command_address     <= 8'd0;
      delay_valid         <= 1'b0;
      delay_slot          <= 3'd0;
      delay_slot_parity   <= 1'b0;
      delay_address       <= 8'd0;
      delay_touched       <= 1'b0;
      data_valid          <= 1'b0;
      data_slot           <= 3'd0;
      data_slot_parity    <= 1'b0;
      data_address        <= 8'd0;
      data_touched        <= 1'b0;
      check_valid         <= 1'b0;
      check_slot          <= 3'd0;
      check_slot_parity   <= 1'b0;
      check_address       <= 8'd0;
      check_touched       <= 1'b0;
      check_single        <= 1'b0;
      check_double        <= 1'b0;
      scrub_fix      <= 1'b0;
      scrub_fix_copy <= 1'b0;
      event_valid    <= 1'b0;
      event_data     <= '0;
      uncorrectable  <= 1'b0;
      last_double_valid   <= 1'b0;
      last_double_slot    <= 3'd0;
      last_double_address <= 8'd0;
    end else begin
      uncorrectable <= 1'b0;

      // interval
      if (scrub_issue) begin
        scrub_elapsed <= 16'd1;
      end else if (scrub_elapsed != 16'hFFFF) begin
        scrub_elapsed <= scrub_elapsed + 16'd1;
      end

      // read, command register, macro, DOUT register, decode
      command_valid       <= scrub_issue;
      command_slot        <= scrub_slot;
      command_slot_parity <= ^scrub_slot;
      command_address     <= scrub_address;
      delay_valid         <= command_valid && !check_error;
      delay_slot          <= command_slot;
      delay_slot_parity   <= command_slot_parity;
      delay_address       <= command_address;
      delay_touched       <= busy_hit(busy_valid, busy_channel, command_address[7:4]);
      data_valid          <= delay_valid && !check_error;
      data_slot           <= delay_slot;
      data_slot_parity    <= delay_slot_parity;
      data_address        <= delay_address;
      data_touched        <= delay_touched || busy_hit(busy_valid, busy_channel, delay_address[7:4]);
      check_valid         <= data_valid && !check_error;
      check_slot          <= data_slot;
      check_slot_parity   <= data_slot_parity;
      check_address       <= data_address;
      check_touched       <= data_touched || busy_hit(busy_valid, busy_channel, data_address[7:4]);
      check_single        <= (data_slot == 3'd4) ? ref_single : state_single[data_slot[1:0]];
      check_double        <= (data_slot == 3'd4) ? slot_double[4] : slot_double[{1'b0, data_slot[1:0]}];

      if (scrub_issue || scrub_skip) begin
        scrub_slot    <= scrub_next_slot;
        scrub_address <= scrub_next_address;
      end

      // an error rewinds the pointer to its word and waits for the write-back
      if (check_error) begin
        scrub_fix      <= 1'b1;
        scrub_fix_copy <= 1'b1;
        scrub_slot     <= check_slot;
        scrub_address  <= check_address;
      end

      if (fix_cancel) begin
        scrub_fix      <= 1'b0;
        scrub_fix_copy <= 1'b0;
      end

      // a disagreement drops the error, which the pointer finds again
      if (fix_disagree) begin
        scrub_fix      <= 1'b0;
        scrub_fix_copy <= 1'b0;
      end

      if (fix_commit) begin
        scrub_fix      <= 1'b0;
        scrub_fix_copy <= 1'b0;
        scrub_slot     <= fix_next_slot;
        scrub_address  <= fix_next_address;
        event_valid    <= !repeat_double;
        event_data     <= {fix_double ? 3'd3 : 3'd2, slot_macro(fix_slot), fix_address};
        uncorrectable  <= fix_double && !repeat_double;
        if (fix_double) begin
          last_double_valid   <= 1'b1;
          last_double_slot    <= fix_slot;
          last_double_address <= fix_address;
        end
      end else if (event_valid && event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  // ERROR HOLD
  // The failing word and its place are taken only when the check finds an error.
  logic clk_fix;

  clock_gate u_fix_gate (
    .clk         (clk),
    .enable      (in_reset | check_error),
    .test_enable (scan_en),
    .clk_gated   (clk_fix)
  );

  always_ff @(posedge clk_fix or negedge rst_n) begin
    if (!rst_n) begin
      fix_slot        <= 3'd0;
      fix_slot_parity <= 1'b0;
      fix_address     <= 8'd0;
      fix_tag         <= 8'd0;
      fix_double      <= 1'b0;
      fix_touched     <= 1'b0;
      fix_code        <= '0;
    end else begin
      fix_slot        <= check_slot;
      fix_slot_parity <= check_slot_parity;
      fix_address     <= check_address;
      fix_tag         <= (check_slot == 3'd4) ? ref_raddress : state_raddress[check_slot[1:0]];
      fix_double      <= check_double;
      fix_touched     <= check_touched || busy_hit(busy_valid, busy_channel, check_address[7:4]);
      fix_code        <= (check_slot == 3'd4) ? {32'd0, fix_ref_code} : fix_state_code;
    end
  end

  // STORE REPORTS
  // A write-back cancelled by its bound check, a disagreement of any doubled flag and a sequencer
  // mismatch of the engine count as blocked commands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_error <= 1'b0;
    end else begin
      command_error <= (fix_cancel & fix_unbound) | fix_disagree | fill_disagree | engine_error;
    end
  end

  // SCRUB WRITE-BACK RULE
  // A scrub write-back must never land once an update or start of its channel has begun since
  // the scrub read, or it would restore the word that the update replaced.
  scrub_write_after_update: assert property (@(posedge clk) disable iff (!rst_n)
    (scrub_fix && (|scrub_sel)) |-> !fix_touched && !busy_hit(busy_valid, busy_channel, fix_address[7:4]));

endmodule
