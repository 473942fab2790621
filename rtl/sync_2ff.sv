// Two-flop synchronizer for slow or handshaked signals.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      stage_first <= d;
      q           <= stage_first;
    end
  end

endmodule
