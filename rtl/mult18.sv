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
  logic signed [20:0] partial [6];
  logic        [35:0] partial_aligned [6];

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
  // The multiplier b is cut into six slices of three bits, the top one signed, so that each partial product is only three rows deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        partial[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        partial[k] <= a_q * $signed({1'b0, b_q[3*k +: 3]});
      end
      partial[5] <= a_q * $signed(b_q[17:15]);
    end
  end

  // FINAL SUM
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      partial_aligned[k] = 36'($signed(partial[k])) << (3 * k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= partial_aligned[0] + partial_aligned[1] + partial_aligned[2] + partial_aligned[3] + partial_aligned[4] + partial_aligned[5];
    end
  end

endmodule
