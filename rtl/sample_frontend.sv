// Sample capture, epoch counter and AGC on the sample clock, and their crossings into the core clock.
module sample_frontend (
  input  logic        clk_samp,
  input  logic        clk_core,
  input  logic        rst_samp_n,
  input  logic        rst_samp_hard_n,
  input  logic        rst_core_n,
  input  logic        rst_dp_n,
  input  logic [3:0]  fe_i_sign,
  input  logic [3:0]  fe_i_mag,
  input  logic [3:0]  fe_q_sign,
  input  logic [3:0]  fe_q_mag,
  output logic [3:0]  fe_agc,
  output logic        epoch,
  input  logic [31:0] agc_level,
  input  logic        agc_send,
  output logic        sample_valid,
  output logic [16:0] sample_word,   // {epoch flag, q_mag, q_sign, i_mag, i_sign}
  output logic [63:0] mag_count      // {fe3, fe2, fe1, fe0}
);

  localparam logic [13:0] LAST_SAMPLE = 14'd16367;

  // SAMPLE CAPTURE
  // The capture path runs on rst_samp_hard_n and follows the sample reset through two more flops.
  // An asynchronous clear of the held word or the toggle could corrupt a word that the core is
  // taking, so the sample reset reaches them only as the synchronous capture_live.
  logic        capture_live;
  logic [13:0] epoch_counter;
  logic [16:0] held_word;
  logic        epoch_flag;
  logic        sample_toggle;

  sync_2ff u_capture_live_sync (
    .clk   (clk_samp),
    .rst_n (rst_samp_hard_n),
    .d     (rst_samp_n),
    .q     (capture_live)
  );

  assign epoch_flag = (epoch_counter == 14'd0);

  always_ff @(posedge clk_samp or negedge rst_samp_hard_n) begin
    if (!rst_samp_hard_n) begin
      epoch_counter <= '0;
      held_word     <= '0;
      sample_toggle <= 1'b0;
    end else if (!capture_live) begin
      epoch_counter <= '0;
    end else begin
      epoch_counter <= (epoch_counter == LAST_SAMPLE) ? 14'd0 : epoch_counter + 14'd1;
      held_word     <= {epoch_flag, fe_q_mag, fe_q_sign, fe_i_mag, fe_i_sign};
      sample_toggle <= ~sample_toggle;
    end
  end

  always_ff @(posedge clk_samp or negedge rst_samp_n) begin
    if (!rst_samp_n) begin
      epoch <= 1'b0;
    end else begin
      epoch <= capture_live & epoch_flag;
    end
  end

  // AGC STREAMS
  logic [31:0] agc_receive;    // levels in the sample domain, byte k for front end k
  logic [31:0] agc_accum;

  for (genvar k = 0; k < 4; k++) begin : gen_agc
    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
      if (!rst_samp_n) begin
        agc_accum[8*k +: 8] <= '0;
        fe_agc[k]           <= 1'b0;
      end else begin
        {fe_agc[k], agc_accum[8*k +: 8]} <= {1'b0, agc_accum[8*k +: 8]} + {1'b0, agc_receive[8*k +: 8]};
      end
    end
  end

  // AGC SEND
  logic [31:0] agc_held;
  logic        agc_request;
  logic        agc_acknowledge;
  logic        agc_waiting;
  logic        agc_request_seen;   // acknowledge toggle from the sample side

  sync_2ff u_agc_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (agc_request_seen),
    .q     (agc_acknowledge)
  );

  // A send during a transfer waits for its acknowledge and then takes the newest levels.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      agc_held    <= '0;
      agc_request <= 1'b0;
      agc_waiting <= 1'b0;
    end else if (agc_request == agc_acknowledge && (agc_send || agc_waiting)) begin
      agc_held    <= agc_level;
      agc_request <= ~agc_request;
      agc_waiting <= 1'b0;
    end else if (agc_send) begin
      agc_waiting <= 1'b1;
    end
  end

  // AGC RECEIVE
  logic agc_request_sync;

  sync_2ff u_agc_request_sync (
    .clk   (clk_samp),
    .rst_n (rst_samp_hard_n),
    .d     (agc_request),
    .q     (agc_request_sync)
  );

  // The seen flop follows the request even during a sample reset, which acknowledges a request
  // that came in reset without loading it, so the core never waits on a lost handshake.
  always_ff @(posedge clk_samp or negedge rst_samp_hard_n) begin
    if (!rst_samp_hard_n) begin
      agc_request_seen <= 1'b0;
    end else begin
      agc_request_seen <= agc_request_sync;
    end
  end

  always_ff @(posedge clk_samp or negedge rst_samp_n) begin
    if (!rst_samp_n) begin
      agc_receive <= '0;
    end else if (agc_request_sync != agc_request_seen) begin
      agc_receive <= agc_held;
    end
  end

  // SAMPLE CROSSING
  logic sample_toggle_sync;
  logic sample_toggle_seen;

  sync_2ff u_sample_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (sample_toggle),
    .q     (sample_toggle_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_toggle_seen <= 1'b0;
    end else begin
      sample_toggle_seen <= sample_toggle_sync;
    end
  end

  // The held word has been stable for at least two core cycles when the synchronized toggle moves.
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      sample_valid <= 1'b0;
      sample_word  <= '0;
    end else begin
      sample_valid <= sample_toggle_sync ^ sample_toggle_seen;
      if (sample_toggle_sync != sample_toggle_seen) begin
        sample_word <= held_word;
      end
    end
  end

  // MAGNITUDE COUNTS
  // Counting starts at a flagged sample, so only whole epochs reach mag_count.
  logic [63:0] mag_running;
  logic        mag_counting;

  for (genvar k = 0; k < 4; k++) begin : gen_mag
    logic [1:0] mag_bits;

    assign mag_bits = 2'(sample_word[4 + k]) + 2'(sample_word[12 + k]);

    always_ff @(posedge clk_core or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        mag_running[16*k +: 16] <= '0;
        mag_count[16*k +: 16]   <= '0;
      end else if (sample_valid && sample_word[16]) begin
        mag_running[16*k +: 16] <= 16'(mag_bits);
        if (mag_counting) begin
          mag_count[16*k +: 16] <= mag_running[16*k +: 16];
        end
      end else if (sample_valid) begin
        mag_running[16*k +: 16] <= mag_running[16*k +: 16] + 16'(mag_bits);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      mag_counting <= 1'b0;
    end else if (sample_valid && sample_word[16]) begin
      mag_counting <= 1'b1;
    end
  end

endmodule
