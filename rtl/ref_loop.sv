// Reference carrier and code loops with power-of-two gains.
module ref_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [17:0] error_carrier,
  input  logic [17:0] error_code,
  input  logic [24:0] integrator_carrier,
  input  logic [24:0] integrator_code,
  input  logic [31:0] center_carrier,
  input  logic [31:0] center_code,
  input  logic [4:0]  shift_carrier_1,
  input  logic [4:0]  shift_carrier_2,
  input  logic [4:0]  shift_code_1,
  input  logic [4:0]  shift_code_2,
  output logic        out_valid,
  output logic [31:0] rate_carrier,
  output logic [31:0] rate_code,
  output logic [24:0] next_carrier,
  output logic [24:0] next_code
);

  // Error scaled by 2^shift, before the fixed right shifts of 12 and 16.
  function automatic logic [48:0] scale(input logic [17:0] error, input logic [4:0] shift);
    logic [48:0] wide;
    wide = {{31{error[17]}}, error};
    return wide << shift;
  endfunction

  // New integrator, sat25(integrator + term).
  function automatic logic [24:0] integrate(input logic [24:0] integrator, input logic [36:0] term);
    logic [37:0] sum;
    sum = {{13{integrator[24]}}, integrator} + {term[36], term};
    if (sum[37:24] == {14{sum[37]}}) begin
      return sum[24:0];
    end
    return sum[37] ? 25'h100_0000 : 25'h0FF_FFFF;
  endfunction

  logic [48:0] scaled_carrier_1;
  logic [48:0] scaled_carrier_2;
  logic [48:0] scaled_code_1;
  logic [48:0] scaled_code_2;
  logic        stage_valid;
  logic [24:0] stage_next_carrier;
  logic [24:0] stage_next_code;
  logic [31:0] stage_base_carrier;
  logic [31:0] stage_base_code;

  assign scaled_carrier_1 = scale(error_carrier, shift_carrier_1);
  assign scaled_carrier_2 = scale(error_carrier, shift_carrier_2);
  assign scaled_code_1    = scale(error_code, shift_code_1);
  assign scaled_code_2    = scale(error_code, shift_code_2);

  // GATES IN RESET
  // Every clock gate stays open while its bank is in reset. The clear needs no clock in silicon,
  // but a simulation that starts with the reset already low has no edge on it, and a closed bank
  // would keep its initial value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // STAGE GATES
  logic clk_stage;
  logic clk_rate;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_reset | in_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_stage)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (in_reset | stage_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_rate)
  );

  // INTEGRATORS AND PROPORTIONAL TERMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      stage_next_carrier <= '0;
      stage_next_code    <= '0;
      stage_base_carrier <= '0;
      stage_base_code    <= '0;
    end else begin
      stage_next_carrier <= integrate(integrator_carrier, scaled_carrier_2[48:12]);
      stage_next_code    <= integrate(integrator_code, scaled_code_2[48:12]);
      stage_base_carrier <= center_carrier + scaled_carrier_1[47:16];
      stage_base_code    <= center_code + scaled_code_1[47:16];
    end
  end

  // RATES
  // The results hold until the next input has passed both stages, so the engine reads them late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk_rate or negedge rst_n) begin
    if (!rst_n) begin
      rate_carrier <= '0;
      rate_code    <= '0;
      next_carrier <= '0;
      next_code    <= '0;
    end else begin
      rate_carrier <= stage_base_carrier + {{11{stage_next_carrier[24]}}, stage_next_carrier[24:4]};
      rate_code    <= stage_base_code + {{11{stage_next_code[24]}}, stage_next_code[24:4]};
      next_carrier <= stage_next_carrier;
      next_code    <= stage_next_code;
    end
  end

endmodule
