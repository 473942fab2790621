// Dump collection into dump_mem and the oldest-first queue of update requests.
module dump_gather #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [NUM_CHANNELS-1:0]     dump_valid,
  input  logic [108*NUM_CHANNELS-1:0] dump_data,
  input  logic [14*NUM_CHANNELS-1:0]  dump_length,
  output logic                        dm_req,
  output logic                        dm_req_copy,
  output logic [7:0]                  dm_addr,
  output logic                        dm_check,
  output logic [59:0]                 dm_wdata,
  input  logic                        dm_gnt,
  output logic                        upd_valid,
  output logic [3:0]                  upd_channel,
  output logic                        upd_channel_parity,
  input  logic                        upd_take,
  input  logic                        dump_hold,
  input  logic [3:0]                  dump_hold_channel,
  input  logic [NUM_CHANNELS-1:0]     discard,
  input  logic [NUM_CHANNELS-1:0]     rate_load,
  input  logic                        engine_idle,
  output logic                        overrun_valid,
  output logic [3:0]                  overrun_channel,
  input  logic                        overrun_ready,
  output logic                        overrun_pulse,
  output logic [13:0]                 lost_length,
  output logic                        dump_to_rate_valid,
  output logic [7:0]                  dump_to_rate_cycles
);

  localparam int N     = NUM_CHANNELS;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int SLOTS = 16;               // every value of a channel number

  function automatic int pair(int a, int b);
    return a * N - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // GATES IN RESET
  // Every clock gate stays open while its bank is in reset. The clear needs no clock in silicon,
  // but a simulation that starts with the reset already low has no edge on it, and a closed bank
  // would keep its initial value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // CHANNEL STATE
  logic [N-1:0]     queued;             // dump waits for the engine
  logic [N-1:0]     written;            // both words of the waiting dump are in dump_mem
  logic [PAIRS-1:0] older;              // bit of pair a < b set when a entered the queue first
  logic [5:0]       dump_sequence [N];
  logic [13:0]      length_held [N];    // length of the waiting dump, kept until its loss is counted
  logic [N-1:0]     lost_pending;
  logic [N-1:0]     event_pending;

  // CHANNEL NUMBER VIEWS
  // Inputs and words read by channel number are padded to 16 entries, so no read leaves its range.
  logic [SLOTS-1:0] dump_valid_slot;
  logic [SLOTS-1:0] discard_slot;
  logic [SLOTS-1:0] rate_load_slot;
  logic [59:0]      first_word [SLOTS];
  logic [59:0]      second_word [SLOTS];
  logic [13:0]      length_slot [SLOTS];

  assign dump_valid_slot = SLOTS'(dump_valid);
  assign discard_slot    = SLOTS'(discard);
  assign rate_load_slot  = SLOTS'(rate_load);

  for (genvar c = 0; c < SLOTS; c++) begin : gen_slots
    if (c < N) begin : gen_channel
      assign first_word[c]  = {dump_sequence[c], dump_data[108*c + 54 +: 54]};
      assign second_word[c] = {dump_sequence[c], dump_data[108*c +: 54]};
      assign length_slot[c] = length_held[c];
    end else begin : gen_empty
      assign first_word[c]  = '0;
      assign second_word[c] = '0;
      assign length_slot[c] = '0;
    end
  end

  // ARRIVALS AND REMOVALS
  logic [N-1:0] taken;
  logic [N-1:0] arrive;
  logic [N-1:0] overrun;
  logic [N-1:0] enter;
  logic [N-1:0] queued_next;
  logic [N-1:0] held;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      taken[c]       = upd_take & upd_valid & (upd_channel == 4'(c));
      arrive[c]      = dump_valid[c] & ~discard[c];
      overrun[c]     = arrive[c] & queued[c] & ~taken[c];
      enter[c]       = arrive[c] & ~overrun[c];
      queued_next[c] = (queued[c] & ~taken[c] & ~discard[c]) | enter[c];
      held[c]        = dump_hold & (dump_hold_channel == 4'(c));
    end
  end

  // AGE ORDER
  // Channels that enter in one cycle are ordered by channel number.
  logic [PAIRS-1:0] older_next;

  always_comb begin
    for (int a = 0; a < N; a++) begin
      for (int b = a + 1; b < N; b++) begin
        if (enter[b]) begin
          older_next[pair(a, b)] = 1'b1;
        end else if (enter[a]) begin
          older_next[pair(a, b)] = 1'b0;
        end else begin
          older_next[pair(a, b)] = older[pair(a, b)];
        end
      end
    end
  end

  // Only an entry can change the order, and every entry comes with its dump_valid.
  logic clk_older;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (in_reset | (|dump_valid)),
    .test_enable (scan_en),
    .clk_gated   (clk_older)
  );

  always_ff @(posedge clk_older or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // DUMP WRITER
  logic [3:0]   write_channel;
  logic         write_channel_parity;
  logic         write_second;
  logic         write_abort;
  logic         write_done;
  logic         write_free;
  logic [N-1:0] candidate;
  logic [N-1:0] pick;
  logic [3:0]   pick_channel;
  logic         pick_any;

  assign write_abort = dm_req & (dump_valid_slot[write_channel] | discard_slot[write_channel]);
  assign write_done  = dm_req & dm_req_copy & dm_gnt & write_second & ~write_abort
                     & ((^write_channel) == write_channel_parity);
  assign write_free  = ~dm_req | write_abort | (dm_gnt & write_second);

  // A channel that dumps in this cycle is left for the next, since its sequence number moves now.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      candidate[c] = queued[c]
                   & ~written[c]
                   & ~held[c]
                   & ~dump_valid[c]
                   & ~discard[c]
                   & ~(dm_req & (write_channel == 4'(c)));
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      pick[c] = candidate[c];
      for (int x = 0; x < N; x++) begin
        if (x < c && candidate[x] && older[pair(x, c)]) begin
          pick[c] = 1'b0;
        end else if (x > c && candidate[x] && !older[pair(c, x)]) begin
          pick[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_channel = '0;
    for (int c = 0; c < N; c++) begin
      if (pick[c]) begin
        pick_channel = pick_channel | 4'(c);
      end
    end
  end

  assign pick_any = |pick;

  // The word bank loads a first word when a writer slot is free and a second word on a grant.
  logic write_load;
  logic clk_write;

  assign write_load = write_free ? pick_any : dm_gnt;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_reset | write_load),
    .test_enable (scan_en),
    .clk_gated   (clk_write)
  );

  // The check is the parity of the request and the address that the word bank loads with it. The
  // second word takes the parity of its channel from write_channel_parity, which is loaded with
  // write_channel, so an upset of either between the two words is blocked. dm_req_copy follows
  // dm_req. A dump is marked written only while both are set and write_channel still matches its
  // parity, so a blocked word is written again and no other channel is marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_req       <= 1'b0;
      dm_req_copy  <= 1'b0;
      dm_check     <= 1'b0;
      write_second <= 1'b0;
    end else if (write_free) begin
      dm_req       <= pick_any;
      dm_req_copy  <= pick_any;
      dm_check     <= pick_any ? ^{1'b1, pick_channel, 4'd0} : ^{1'b0, dm_addr};
      write_second <= 1'b0;
    end else if (dm_gnt) begin
      dm_check     <= ^{1'b1, write_channel_parity, 4'd1};
      write_second <= 1'b1;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      dm_addr              <= '0;
      dm_wdata             <= '0;
      write_channel        <= '0;
      write_channel_parity <= 1'b0;
    end else if (write_free) begin
      dm_addr              <= {pick_channel, 4'd0};
      dm_wdata             <= first_word[pick_channel];
      write_channel        <= pick_channel;
      write_channel_parity <= ^pick_channel;
    end else begin
      dm_addr       <= {write_channel, 4'd1};
      dm_wdata      <= second_word[write_channel];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued  <= '0;
      written <= '0;
    end else begin
      queued <= queued_next;
      for (int c = 0; c < N; c++) begin
        if (dump_valid[c] || discard[c] || taken[c]) begin
          written[c] <= 1'b0;
        end else if (write_done && write_channel == 4'(c)) begin
          written[c] <= 1'b1;
        end
      end
    end
  end


  // UPDATE REQUEST
  // The head is taken from the next state, so a dump that overruns the head withdraws it at once.
  logic [N-1:0] written_next;
  logic [N-1:0] head_next;
  logic [3:0]   head_channel;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      if (dump_valid[c] || discard[c] || taken[c]) begin
        written_next[c] = 1'b0;
      end else if (write_done && write_channel == 4'(c)) begin
        written_next[c] = 1'b1;
      end else begin
        written_next[c] = written[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      head_next[c] = queued_next[c];
      for (int x = 0; x < N; x++) begin
        if (x < c && queued_next[x] && older_next[pair(x, c)]) begin
          head_next[c] = 1'b0;
        end else if (x > c && queued_next[x] && !older_next[pair(c, x)]) begin
          head_next[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    head_channel = '0;
    for (int c = 0; c < N; c++) begin
      if (head_next[c]) begin
        head_channel = head_channel | 4'(c);
      end
    end
  end

  // The engine takes its channel parity from upd_channel_parity, so a flip of upd_channel blocks
  // every command of the update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid          <= 1'b0;
      upd_channel        <= '0;
      upd_channel_parity <= 1'b0;
    end else begin
      upd_valid          <= |(head_next & written_next);
      upd_channel        <= head_channel;
      upd_channel_parity <= ^head_channel;
    end
  end

  // LOST SAMPLE COUNT
  // The waiting dump's length stays held until its loss is reported, because the channel already
  // shows the new length.
  logic [N-1:0] emit;
  logic [3:0]   emit_channel;

  always_comb begin
    emit         = '0;
    emit_channel = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (lost_pending[c]) begin
        emit         = '0;
        emit[c]      = 1'b1;
        emit_channel = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= '0;
    end else begin
      lost_pending <= (lost_pending & ~emit) | overrun;
    end
  end

  // CHANNEL BANKS
  // The sequence number moves with a dump, and the held length changes only with an entry or
  // with the report of a loss, so a bank runs with dump_valid or lost_pending of its channel.
  for (genvar c = 0; c < N; c++) begin : gen_bank
    logic clk_bank;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (in_reset | dump_valid[c] | lost_pending[c]),
      .test_enable (scan_en),
      .clk_gated   (clk_bank)
    );

    always_ff @(posedge clk_bank or negedge rst_n) begin
      if (!rst_n) begin
        dump_sequence[c] <= '0;
        length_held[c]   <= '0;
      end else begin
        if (dump_valid[c]) begin
          dump_sequence[c] <= dump_sequence[c] + 6'd1;
        end
        if (!overrun[c] && (enter[c] || emit[c])) begin
          length_held[c] <= dump_length[14*c +: 14];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pulse <= 1'b0;
      lost_length   <= '0;
    end else begin
      overrun_pulse <= |lost_pending;
      if (|lost_pending) begin
        lost_length <= length_slot[emit_channel];
      end
    end
  end

  // OVERRUN EVENTS
  logic [N-1:0] accepted;
  logic [N-1:0] event_next;
  logic [3:0]   event_channel;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      accepted[c] = overrun_valid & overrun_ready & (overrun_channel == 4'(c));
    end
  end

  assign event_next = (event_pending & ~accepted) | overrun;

  always_comb begin
    event_channel = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (event_next[c]) begin
        event_channel = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending   <= '0;
      overrun_valid   <= 1'b0;
      overrun_channel <= '0;
    end else begin
      event_pending <= event_next;
      if (!overrun_valid || overrun_ready) begin
        overrun_valid   <= |event_next;
        overrun_channel <= event_channel;
      end
    end
  end

  // DUMP TO RATE
  // A measured dump whose channel dumps again got no rate, so its measurement is dropped.
  logic       measuring;
  logic [3:0] measure_channel;
  logic [7:0] measure_cycles;
  logic [3:0] first_arrival;

  always_comb begin
    first_arrival = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (arrive[c]) begin
        first_arrival = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring           <= 1'b0;
      measure_channel     <= '0;
      measure_cycles      <= '0;
      dump_to_rate_valid  <= 1'b0;
      dump_to_rate_cycles <= '0;
    end else begin
      dump_to_rate_valid <= 1'b0;
      if (!measuring) begin
        if (|arrive && engine_idle && !(|queued)) begin
          measuring       <= 1'b1;
          measure_channel <= first_arrival;
          measure_cycles  <= 8'd1;
        end
      end else if (discard_slot[measure_channel] || dump_valid_slot[measure_channel]) begin
        measuring <= 1'b0;
      end else if (rate_load_slot[measure_channel]) begin
        measuring           <= 1'b0;
        dump_to_rate_valid  <= 1'b1;
        dump_to_rate_cycles <= measure_cycles;
      end else if (measure_cycles != 8'hFF) begin
        measure_cycles <= measure_cycles + 8'd1;
      end
    end
  end

endmodule
