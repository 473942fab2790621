// SEC-DED decoder that corrects one bit and flags two.
module secded_decode #(
  parameter int CODE_WIDTH = 64,
  parameter int DATA_WIDTH = CODE_WIDTH - $clog2(CODE_WIDTH) - 1
) (
  input  logic [CODE_WIDTH-1:0] code,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  single_error,
  output logic                  double_error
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

  // every position whose index has bit k set
  function automatic logic [CODE_WIDTH-1:0] syndrome_mask(input int k);
    logic [CODE_WIDTH-1:0] mask;
    mask = '0;
    for (int p = 1; p < CODE_WIDTH; p++) begin
      if (((p >> k) & 1) == 1) begin
        mask[p] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;

  // SYNDROME
  always_comb begin
    for (int k = 0; k < CHECK_BITS; k++) begin
      syndrome[k] = ^(code & syndrome_mask(k));
    end
  end

  assign parity = ^code;

  // An odd word has one flipped bit, at the syndrome position (0 is the parity bit itself).
  assign single_error = parity;
  assign double_error = ~parity & (syndrome != '0);

  // CORRECTION
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : gen_data
    localparam int POSITION = data_position(i);
    assign data[i] = code[POSITION] ^ (parity & (syndrome == CHECK_BITS'(POSITION)));
  end

endmodule
