// Measurement epoch selection and the write of every channel snapshot into a measurement bank.
module meas_writer #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sample_valid,
  input  logic                        epoch_flag,
  input  logic [7:0]                  meas_period,
  output logic                        meas_snap_en,
  input  logic [124*NUM_CHANNELS-1:0] snap_data,
  output logic                        mw_req,
  output logic                        mw_req_copy,
  output logic                        mw_bank,
  output logic [7:0]                  mw_addr,
  output logic                        mw_check,
  output logic [30:0]                 mw_wdata,
  input  logic                        mw_gnt,
  output logic                        meas_done,
  output logic                        newest_bank,
  output logic [23:0]                 meas_count,
  output logic [31:0]                 epoch_count
);

  localparam int         WORDS      = 4 * NUM_CHANNELS;
  localparam logic [7:0] LAST_WORD  = 8'(WORDS - 1);
  localparam logic [7:0] COUNT_WORD = 8'd255;

  // EPOCH COUNT
  logic flagged;

  assign flagged = sample_valid & epoch_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (flagged) begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  // EPOCH PHASE
  // The phase is the epoch count modulo the period. A new period, or a flagged sample during the
  // division, restarts a serial division of the count, so a period written at any time keeps the
  // measurement epochs on multiples of the period counted from release.
  logic [7:0] period_used;
  logic [7:0] phase;
  logic       dividing;
  logic [4:0] divide_bit;
  logic [8:0] partial;
  logic [8:0] phase_step;

  assign partial    = {phase, epoch_count[divide_bit]};
  assign phase_step = {1'b0, phase} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_used <= '0;
      phase       <= '0;
      dividing    <= 1'b0;
      divide_bit  <= '0;
    end else if (meas_period != period_used || (dividing && flagged)) begin
      period_used <= meas_period;
      phase       <= '0;
      dividing    <= 1'b1;
      divide_bit  <= 5'd31;
    end else if (dividing) begin
      phase      <= (partial >= {1'b0, period_used}) ? 8'(partial - {1'b0, period_used}) : 8'(partial);
      dividing   <= (divide_bit != 5'd0);
      divide_bit <= divide_bit - 5'd1;
    end else if (flagged) begin
      phase <= (phase_step == {1'b0, period_used}) ? 8'd0 : phase_step[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_snap_en <= 1'b0;
    end else begin
      meas_snap_en <= ~dividing
                    & (meas_period == period_used)
                    & (period_used != 8'd0)
                    & (phase_step == {1'b0, period_used});
    end
  end

  // SNAPSHOT WORDS
  // Padded to 64 words, so the read index never leaves the array.
  logic [30:0] snap_words [64];

  for (genvar w = 0; w < 64; w++) begin : gen_words
    if (w < WORDS) begin : gen_word
      assign snap_words[w] = snap_data[31*w +: 31];
    end else begin : gen_empty
      assign snap_words[w] = '0;
    end
  end

  // BANK WRITE
  // The channels load their snapshots one cycle after the strobe, so the first word is taken two
  // cycles after it.
  logic       hit_first;
  logic       hit_second;
  logic [7:0] next_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_first  <= 1'b0;
      hit_second <= 1'b0;
    end else begin
      hit_first  <= flagged & meas_snap_en & ~mw_req;
      hit_second <= hit_first;
    end
  end

  // The bank and address are held through the burst, so their parity is kept in bank_parity and
  // address_parity, loaded with them. A step of the address adds the parity of the bits that it
  // changes, which leaves an upset of mw_addr or address_parity in every later check of the burst.
  logic       bank_parity;
  logic       address_parity;
  logic       next_parity;
  logic       count_parity;

  assign next_addr    = mw_addr + 8'd1;
  assign next_parity  = address_parity ^ (^(mw_addr ^ next_addr));
  assign count_parity = address_parity ^ (^(mw_addr ^ COUNT_WORD));

  // The check is the parity of the request, bank and address that are loaded. A grant while the
  // two request flops disagree ends the burst, so a lone copy cannot hold the banks, and the
  // newest bank stays the last one written whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_req         <= 1'b0;
      mw_req_copy    <= 1'b0;
      mw_bank        <= 1'b0;
      mw_addr        <= '0;
      mw_check       <= 1'b0;
      mw_wdata       <= '0;
      bank_parity    <= 1'b0;
      address_parity <= 1'b0;
      newest_bank    <= 1'b0;
      meas_count     <= '0;
      meas_done      <= 1'b0;
    end else begin
      meas_done <= 1'b0;
      if (hit_second) begin
        mw_req         <= 1'b1;
        mw_req_copy    <= 1'b1;
        mw_bank        <= ~newest_bank;
        mw_addr        <= '0;
        mw_check       <= ^{1'b1, ~newest_bank, 8'd0};
        mw_wdata       <= snap_words[0];
        bank_parity    <= ~newest_bank;
        address_parity <= 1'b0;
      end else if (mw_gnt && !(mw_req && mw_req_copy)) begin
        mw_req      <= 1'b0;
        mw_req_copy <= 1'b0;
        mw_check    <= ^{1'b0, bank_parity, address_parity};
      end else if (mw_req && mw_gnt) begin
        if (mw_addr == COUNT_WORD) begin
          mw_req      <= 1'b0;
          mw_req_copy <= 1'b0;
          mw_check    <= ^{1'b0, bank_parity, address_parity};
          newest_bank <= mw_bank;
          meas_count  <= meas_count + 24'd1;
          meas_done   <= 1'b1;
        end else if (mw_addr == LAST_WORD) begin
          mw_addr        <= COUNT_WORD;
          mw_check       <= ^{1'b1, bank_parity, count_parity};
          mw_wdata       <= {7'd0, meas_count + 24'd1};
          address_parity <= count_parity;
        end else begin
          mw_addr        <= next_addr;
          mw_check       <= ^{1'b1, bank_parity, next_parity};
          mw_wdata       <= snap_words[next_addr[5:0]];
          address_parity <= next_parity;
        end
      end
    end
  end

endmodule
