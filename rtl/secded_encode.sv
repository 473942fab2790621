// SEC-DED encoder with overall parity in bit 0 and Hamming check bits at the powers of two.
module secded_encode #(
  parameter int CODE_WIDTH = 64,
  parameter int DATA_WIDTH = CODE_WIDTH - $clog2(CODE_WIDTH) - 1
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
);

  localparam int CHECK_BITS = $clog2(CODE_WIDTH);

  // code position of data bit index, skipping 0 and the powers of two
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    for (int p = 3; p < CODE_WIDTH; p++) begin
      if ((p & (p - 1)) != 0) begin
        count = count + 1;
        if (count == index) begin
          position = p;
        end
      end
    end
    return position;
  endfunction

  // data positions covered by check bit k
  function automatic logic [CODE_WIDTH-1:0] check_mask(input int k);
    logic [CODE_WIDTH-1:0] mask;
    mask = '0;
    for (int p = 3; p < CODE_WIDTH; p++) begin
      if (((p & (p - 1)) != 0) && (((p >> k) & 1) == 1)) begin
        mask[p] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [CODE_WIDTH-1:0] spread;
  logic [CHECK_BITS-1:0] check;

  // DATA POSITIONS
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : gen_data
    localparam int POSITION = data_position(i);
    assign spread[POSITION] = data[i];
  end

  assign spread[0] = 1'b0;

  for (genvar k = 0; k < CHECK_BITS; k++) begin : gen_check_position
    assign spread[1 << k] = 1'b0;
  end

  // CHECK BITS
  always_comb begin
    for (int k = 0; k < CHECK_BITS; k++) begin
      check[k] = ^(spread & check_mask(k));
    end
  end

  // data positions with an even number of ones, whose data bits the overall parity sees once
  function automatic logic [CODE_WIDTH-1:0] parity_mask();
    logic [CODE_WIDTH-1:0] mask;
    mask = '0;
    for (int p = 3; p < CODE_WIDTH; p++) begin
      if (((p & (p - 1)) != 0) && ($countones(p) % 2 == 0)) begin
        mask[p] = 1'b1;
      end
    end
    return mask;
  endfunction

  // WORD ASSEMBLY
  always_comb begin
    code = spread;
    for (int k = 0; k < CHECK_BITS; k++) begin
      code[1 << k] = check[k];
    end
    code[0] = ^(spread & parity_mask());
  end

endmodule
