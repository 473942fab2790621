// GPS L1 C/A code generator with the G2 tap pairs of PRN 1 to 32.
module ca_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] prn,     // PRN - 1
  input  logic       load,
  input  logic [9:0] g1_init,
  input  logic [9:0] g2_init,
  input  logic       shift,
  output logic       chip     // output of the present G1 and G2 states
);

  logic [9:0] g1;
  logic [9:0] g2;
  logic [9:0] g1_next;
  logic [9:0] g2_next;
  logic [9:0] tap_mask;    // the two G2 stages of the PRN

  // G2 TAP PAIRS
  // Bit j - 1 of g2 holds stage j.
  always_comb begin
    case (prn)
      5'd0:    tap_mask = 10'b0000100010;
      5'd1:    tap_mask = 10'b0001000100;
      5'd2:    tap_mask = 10'b0010001000;
      5'd3:    tap_mask = 10'b0100010000;
      5'd4:    tap_mask = 10'b0100000001;
      5'd5:    tap_mask = 10'b1000000010;
      5'd6:    tap_mask = 10'b0010000001;
      5'd7:    tap_mask = 10'b0100000010;
      5'd8:    tap_mask = 10'b1000000100;
      5'd9:    tap_mask = 10'b0000000110;
      5'd10:   tap_mask = 10'b0000001100;
      5'd11:   tap_mask = 10'b0000110000;
      5'd12:   tap_mask = 10'b0001100000;
      5'd13:   tap_mask = 10'b0011000000;
      5'd14:   tap_mask = 10'b0110000000;
      5'd15:   tap_mask = 10'b1100000000;
      5'd16:   tap_mask = 10'b0000001001;
      5'd17:   tap_mask = 10'b0000010010;
      5'd18:   tap_mask = 10'b0000100100;
      5'd19:   tap_mask = 10'b0001001000;
      5'd20:   tap_mask = 10'b0010010000;
      5'd21:   tap_mask = 10'b0100100000;
      5'd22:   tap_mask = 10'b0000000101;
      5'd23:   tap_mask = 10'b0000101000;
      5'd24:   tap_mask = 10'b0001010000;
      5'd25:   tap_mask = 10'b0010100000;
      5'd26:   tap_mask = 10'b0101000000;
      5'd27:   tap_mask = 10'b1010000000;
      5'd28:   tap_mask = 10'b0000100001;
      5'd29:   tap_mask = 10'b0001000010;
      5'd30:   tap_mask = 10'b0010000100;
      default: tap_mask = 10'b0100001000;
    endcase
  end

  // NEXT STATE
  always_comb begin
    if (load) begin
      g1_next = g1_init;
      g2_next = g2_init;
    end else begin
      g1_next = {g1[8:0], g1[2] ^ g1[9]};
      g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  end

  // REGISTERS
  // The chip is taken from the next state so that it always matches the registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1   <= '0;
      g2   <= '0;
      chip <= 1'b0;
    end else if (load || shift) begin
      g1   <= g1_next;
      g2   <= g2_next;
      chip <= g1_next[9] ^ (^(g2_next & tap_mask));
    end
  end

endmodule
