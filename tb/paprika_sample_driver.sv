`timescale 1ns/1ps

module paprika_sample_driver
  import paprika_tb_pkg::*;
(
  input  wire        clk_samp,
  input  wire        epoch,
  input  wire  [3:0] fe_agc,
  output logic [3:0] fe_i_sign,
  output logic [3:0] fe_i_mag,
  output logic [3:0] fe_q_sign,
  output logic [3:0] fe_q_mag
);

  localparam int CAPACITY = 262144;
  localparam realtime LAUNCH = 3.0;   // after the rising edge, beyond the 2 ns hold

  logic [15:0] words [0:CAPACITY-1];
  bit          replay = 1'b0;        // else random samples
  int          length;               // replay length in samples
  int          driven;               // replay index on the pins
  bit          started;              // replay has seen the flag of sample 0
  bit          finished;             // sample length - 1 captured

  logic [15:0] pins = '0;
  logic [15:0] captured;
  longint      captures = 0;
  int          epochs;
  realtime     last_epoch_time;
  int          since_flag;
  bit          seen_flag;
  bit          excuse = 1'b1;        // a reset is under way, so the next interval is not checked
  int          epoch_errors;
  string       epoch_message;

  int          running_mag [4];
  int          last_mag [4];
  bit          last_mag_valid;

  logic [255:0] agc_history [4];
  int          agc_samples;

  assign {fe_q_mag, fe_q_sign, fe_i_mag, fe_i_sign} = pins;

  // Declaration values are set before any process starts, so a replay loaded at time zero is
  // never overwritten here.
  initial begin
    for (int k = 0; k < 4; k++)
      agc_history[k] = '0;
  end

  // LOADING
  task automatic load(input string path, input int samples);
    $readmemh(path, words, 0, samples - 1);
    length = samples;
    replay = 1'b1;
    driven = 0;
    pins = words[0];
  endtask

  function automatic logic [15:0] random_word();
    return 16'($urandom);
  endfunction

  // DRIVING
  always @(posedge clk_samp) begin
    captured <= pins;
    captures <= captures + 1;
    if (replay && started && driven == length - 1)
      finished <= 1'b1;
    if (!replay)
      pins <= #(LAUNCH) random_word();
    else if (started && driven < length - 1) begin
      pins <= #(LAUNCH) words[driven + 1];
      driven <= driven + 1;
    end
  end

  // Sample 0 stays on the pins until its flag shows, then sample 1 follows at once.
  always @(negedge clk_samp) begin
    if (replay && !started && epoch) begin
      started <= 1'b1;
      driven <= 1;
      pins <= words[1];
    end
  end

  // EPOCH AND MAGNITUDE COUNTS
  function automatic int magnitudes(logic [15:0] word, int front_end);
    return int'(word[4 + front_end]) + int'(word[12 + front_end]);
  endfunction

  bit previous_epoch;

  always @(negedge clk_samp) begin
    previous_epoch <= epoch;
    if (epoch) begin
      if (previous_epoch) begin
        epoch_errors++;
        $sformat(epoch_message, "epoch high for two sample periods at %0.1f ns", $realtime);
      end else if (seen_flag && !excuse && since_flag != EPOCH_SAMPLES) begin
        epoch_errors++;
        $sformat(epoch_message, "epoch after %0d samples at %0.1f ns", since_flag, $realtime);
      end
      if (seen_flag && !excuse && since_flag == EPOCH_SAMPLES) begin
        for (int k = 0; k < 4; k++)
          last_mag[k] = running_mag[k];
        last_mag_valid = 1'b1;
      end
      for (int k = 0; k < 4; k++)
        running_mag[k] = magnitudes(captured, k);
      since_flag = 1;
      seen_flag = 1'b1;
      excuse = 1'b0;
      epochs++;
      last_epoch_time = $realtime;
    end else begin
      for (int k = 0; k < 4; k++)
        running_mag[k] += magnitudes(captured, k);
      if (since_flag > 0)
        since_flag++;
    end
  end

  // AGC STREAMS
  always @(negedge clk_samp) begin
    for (int k = 0; k < 4; k++)
      agc_history[k] = {agc_history[k][254:0], fe_agc[k]};
    agc_samples++;
  end

  function automatic int agc_ones(int front_end);
    return $countones(agc_history[front_end]);
  endfunction

  task automatic clear_agc();
    agc_samples = 0;
  endtask

  // Marks a reset of the sample domain, so the epoch interval across it is not held to 16,368.
  task automatic expect_restart();
    excuse = 1'b1;
    last_mag_valid = 1'b0;
    since_flag = 0;
  endtask

endmodule
