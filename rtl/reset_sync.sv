// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan takes the reset straight from the pin so every flop stays controllable. The select is a
  // kit mux cell because synthesis otherwise adds the term stage_second & test_rst_n, through
  // which the pin reaches every cleared flop even while test_mode is held low.
  sg13g2_mux2_2 u_test_mux (
    .A0 (stage_second),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
