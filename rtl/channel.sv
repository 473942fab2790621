// Tracking channel with carrier and code NCOs, early, prompt and late correlators and a dump register.
module channel #(
  parameter int CHANNEL      = 0,
  parameter int NUM_CHANNELS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic [16:0]  sample_word,     // {epoch flag, q_mag, q_sign, i_mag, i_sign}
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_fe_sel,
  input  logic [4:0]   cfg_prn,
  input  logic         cfg_code_epoch,
  input  logic [13:0]  cfg_int_length,
  input  logic [30:0]  cfg_code_init,   // {G2, G1, half-chip index}
  input  logic         start_arm,
  input  logic [63:0]  rate_bus,        // {code rate, carrier rate}
  input  logic         rate_load,
  output logic         rate_late,
  output logic         dump_valid,
  output logic [107:0] dump_data,       // {IE, IP, IL, QE, QP, QL}
  output logic [13:0]  dump_length,
  input  logic         meas_snap_en,
  output logic [123:0] snap_data,
  output logic         running,
  output logic         start_pending,
  output logic [31:0]  rate_carrier,
  output logic [31:0]  rate_code
);

  localparam logic [10:0] LAST_HALF_CHIP = 11'd2045;

  // CLOCK GATE
  logic clk_gated;
  logic gate_enable;
  logic stage_settle;      // one cycle after the sample strobe
  logic stage_correlate;   // two cycles after the sample strobe
  logic dump_due;          // three cycles after, when the sample ended an integration
  logic carrier_wrap;      // three cycles after, when the carrier phase wrapped
  logic armed;

  assign gate_enable = sample_valid
                     | stage_settle
                     | stage_correlate
                     | dump_due
                     | carrier_wrap
                     | dump_valid
                     | start_arm
                     | rate_load
                     | (~cfg_enable & (running | armed));

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // CONTROL
  logic start_now;
  logic start_settle;
  logic snap_take;
  logic correlate;
  logic dump_now;
  logic end_of_integration;

  // A sample is started and strobed in its first cycle, settled and snapshot in the second,
  // correlated in the third and dumped in the fourth, well inside the shortest sample period.
  assign start_now = sample_valid & sample_word[16] & armed & cfg_enable & ~start_arm;
  assign correlate = stage_correlate & running;
  assign dump_now  = dump_due & running & cfg_enable & ~start_arm;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed   <= 1'b0;
    end else if (!cfg_enable) begin
      running <= 1'b0;
      armed   <= 1'b0;
    end else if (start_arm) begin
      running <= 1'b0;
      armed   <= 1'b1;
    end else if (start_now) begin
      running <= 1'b1;
      armed   <= 1'b0;
    end
  end

  assign start_pending = armed;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      stage_settle    <= 1'b0;
      stage_correlate <= 1'b0;
      dump_due        <= 1'b0;
      start_settle    <= 1'b0;
      snap_take       <= 1'b0;
    end else begin
      stage_settle    <= sample_valid;
      stage_correlate <= stage_settle;
      dump_due        <= correlate & end_of_integration;
      start_settle    <= start_now;
      snap_take       <= sample_valid & sample_word[16] & meas_snap_en;
    end
  end

  // RATES
  logic [31:0] active_carrier;
  logic [31:0] active_code;
  logic        rate_since_dump;
  logic        dumped_before;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      rate_carrier <= '0;
      rate_code    <= '0;
    end else if (rate_load) begin
      rate_carrier <= rate_bus[31:0];
      rate_code    <= rate_bus[63:32];
    end
  end

  // A rate given in the cycle of a dump reaches the pending register after the copy, so it is
  // used from the following dump.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      active_carrier <= '0;
      active_code    <= '0;
    end else if (start_now || dump_now) begin
      active_carrier <= rate_carrier;
      active_code    <= rate_code;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      rate_since_dump <= 1'b0;
    end else if (dump_now) begin
      rate_since_dump <= rate_load;
    end else if (rate_load) begin
      rate_since_dump <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      dumped_before <= 1'b0;
    end else if (start_now) begin
      dumped_before <= 1'b0;
    end else if (dump_now) begin
      dumped_before <= 1'b1;
    end
  end

  // SAMPLE SELECT AND MIX
  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [3:0] mixed_i;
  logic signed [3:0] mixed_q;
  logic [31:0]       carrier_phase;
  logic              cos_negative;
  logic              sin_negative;

  logic [3:0] i_sign;
  logic [3:0] i_mag;
  logic [3:0] q_sign;
  logic [3:0] q_mag;

  assign i_sign = sample_word[3:0];
  assign i_mag  = sample_word[7:4];
  assign q_sign = sample_word[11:8];
  assign q_mag  = sample_word[15:12];

  always_comb begin
    case ({i_sign[cfg_fe_sel], i_mag[cfg_fe_sel]})
      2'b00:   value_i = 3'sd1;
      2'b01:   value_i = 3'sd3;
      2'b10:   value_i = -3'sd1;
      default: value_i = -3'sd3;
    endcase
  end

  always_comb begin
    case ({q_sign[cfg_fe_sel], q_mag[cfg_fe_sel]})
      2'b00:   value_q = 3'sd1;
      2'b01:   value_q = 3'sd3;
      2'b10:   value_q = -3'sd1;
      default: value_q = -3'sd3;
    endcase
  end

  assign cos_negative = carrier_phase[31] ^ carrier_phase[30];
  assign sin_negative = carrier_phase[31];

  // mi = i cos + q sin and mq = q cos - i sin
  always_comb begin
    case ({cos_negative, sin_negative})
      2'b00:   mixed_i = 4'(value_i) + 4'(value_q);
      2'b01:   mixed_i = 4'(value_i) - 4'(value_q);
      2'b10:   mixed_i = 4'(value_q) - 4'(value_i);
      default: mixed_i = -4'(value_i) - 4'(value_q);
    endcase
  end

  always_comb begin
    case ({cos_negative, sin_negative})
      2'b00:   mixed_q = 4'(value_q) - 4'(value_i);
      2'b01:   mixed_q = 4'(value_q) + 4'(value_i);
      2'b10:   mixed_q = -4'(value_q) - 4'(value_i);
      default: mixed_q = 4'(value_i) - 4'(value_q);
    endcase
  end

  // CODE GENERATOR AND TAPS
  logic        chip_early;
  logic        chip_prompt;
  logic        chip_late;
  logic [31:0] code_phase;
  logic [10:0] half_chip;
  logic [31:0] code_phase_sum;
  logic        code_carry;
  logic        generator_shift;

  assign {code_carry, code_phase_sum} = {1'b0, code_phase} + {1'b0, active_code};
  assign generator_shift = correlate & code_carry & half_chip[0];

  ca_generator u_generator (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .prn     (cfg_prn),
    .load    (start_now),
    .g1_init (cfg_code_init[20:11]),
    .g2_init (cfg_code_init[30:21]),
    .shift   (generator_shift),
    .chip    (chip_early)
  );

  // The generator holds the start chip one cycle after the start, so prompt and late copy it then.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      chip_prompt <= 1'b0;
      chip_late   <= 1'b0;
    end else if (start_settle) begin
      chip_prompt <= chip_early;
      chip_late   <= chip_early;
    end else if (correlate && code_carry) begin
      chip_prompt <= chip_early;
      chip_late   <= chip_prompt;
    end
  end

  // NCOS AND COUNTS
  logic [30:0] carrier_cycles;
  logic [19:0] code_epochs;
  logic [13:0] sample_count;
  logic [31:0] carrier_phase_sum;
  logic        carrier_carry;
  logic        last_half_chip;
  logic [10:0] half_chip_next;

  assign {carrier_carry, carrier_phase_sum} = {1'b0, carrier_phase} + {1'b0, active_carrier};
  assign last_half_chip = (half_chip == LAST_HALF_CHIP);
  assign half_chip_next = last_half_chip ? 11'd0 : half_chip + 11'd1;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
      code_phase    <= '0;
      half_chip     <= '0;
      code_epochs   <= '0;
    end else if (start_now) begin
      carrier_phase <= '0;
      code_phase    <= '0;
      half_chip     <= cfg_code_init[10:0];
      code_epochs   <= '0;
    end else if (correlate) begin
      carrier_phase <= carrier_phase_sum;
      code_phase    <= code_phase_sum;
      if (code_carry) begin
        half_chip   <= half_chip_next;
        code_epochs <= code_epochs + 20'(last_half_chip);
      end
    end
  end

  // The cycle count adds the wrap one cycle after the phase, to keep it off the phase adder.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      carrier_wrap   <= 1'b0;
      carrier_cycles <= '0;
    end else begin
      carrier_wrap <= correlate & carrier_carry;
      if (start_now) begin
        carrier_cycles <= '0;
      end else if (carrier_wrap) begin
        carrier_cycles <= carrier_cycles + 31'd1;
      end
    end
  end

  // ACCUMULATORS
  logic signed [17:0] accum_ie;
  logic signed [17:0] accum_ip;
  logic signed [17:0] accum_il;
  logic signed [17:0] accum_qe;
  logic signed [17:0] accum_qp;
  logic signed [17:0] accum_ql;

  assign end_of_integration = cfg_code_epoch ? (code_carry & last_half_chip)
                                             : (sample_count + 14'd1 == cfg_int_length);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      accum_ie     <= '0;
      accum_ip     <= '0;
      accum_il     <= '0;
      accum_qe     <= '0;
      accum_qp     <= '0;
      accum_ql     <= '0;
      sample_count <= '0;
    end else if (start_now || dump_now) begin
      accum_ie     <= '0;
      accum_ip     <= '0;
      accum_il     <= '0;
      accum_qe     <= '0;
      accum_qp     <= '0;
      accum_ql     <= '0;
      sample_count <= '0;
    end else if (correlate) begin
      accum_ie     <= chip_early  ? accum_ie - 18'(mixed_i) : accum_ie + 18'(mixed_i);
      accum_ip     <= chip_prompt ? accum_ip - 18'(mixed_i) : accum_ip + 18'(mixed_i);
      accum_il     <= chip_late   ? accum_il - 18'(mixed_i) : accum_il + 18'(mixed_i);
      accum_qe     <= chip_early  ? accum_qe - 18'(mixed_q) : accum_qe + 18'(mixed_q);
      accum_qp     <= chip_prompt ? accum_qp - 18'(mixed_q) : accum_qp + 18'(mixed_q);
      accum_ql     <= chip_late   ? accum_ql - 18'(mixed_q) : accum_ql + 18'(mixed_q);
      sample_count <= sample_count + 14'd1;
    end
  end

  // DUMP
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      dump_data   <= '0;
      dump_length <= '0;
    end else if (dump_now) begin
      dump_data   <= {accum_ie, accum_ip, accum_il, accum_qe, accum_qp, accum_ql};
      dump_length <= sample_count;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      rate_late  <= 1'b0;
    end else begin
      dump_valid <= dump_now;
      rate_late  <= dump_now & dumped_before & ~rate_since_dump;
    end
  end

  // MEASUREMENT SNAPSHOT
  // Taken one cycle after the strobe, so a channel that starts at this sample shows its start state.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      snap_data <= '0;
    end else if (snap_take) begin
      snap_data <= {carrier_cycles, code_epochs, half_chip, code_phase[31:1], carrier_phase[31:1]};
    end
  end

endmodule
