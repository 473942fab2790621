// Signed 18 x 18 multiplier with three register stages.
module mult18 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] product
);

  logic signed [17:0] a_q;
  logic        [17:0] b_q;
  logic signed [23:0] partial_high;
  logic signed [23:0] partial_middle;
  logic signed [23:0] partial_low;

  // OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // PARTIAL PRODUCTS
  // The multiplier b is split into a signed upper and two unsigned lower slices of six bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high   <= '0;
      partial_middle <= '0;
      partial_low    <= '0;
    end else begin
      partial_high   <= a_q * $signed(b_q[17:12]);
      partial_middle <= a_q * $signed({1'b0, b_q[11:6]});
      partial_low    <= a_q * $signed({1'b0, b_q[5:0]});
    end
  end

  // FINAL SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {partial_high, 12'd0} + {{6{partial_middle[23]}}, partial_middle, 6'd0} + {{12{partial_low[23]}}, partial_low};
    end
  end

endmodule
