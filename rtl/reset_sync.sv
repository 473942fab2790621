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

  // Scan takes the reset straight from the pin so every flop stays controllable.
  assign rst_n_out = test_mode ? test_rst_n : stage_second;

endmodule
