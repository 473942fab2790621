// Metal revision number, one pair of tie cells a bit.
module metal_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] RELEASE = 8'h13;

  // Both cells of every pair stay, so a metal-only change can move a bit to the other one.
  logic [7:0] tie_high;
  logic [7:0] tie_low;

  for (genvar b = 0; b < 8; b++) begin : gen_bit
    (* keep *) sg13g2_tiehi u_rev_hi (
      .L_HI (tie_high[b])
    );

    (* keep *) sg13g2_tielo u_rev_lo (
      .L_LO (tie_low[b])
    );

    if (RELEASE[b]) begin : gen_high
      assign revision[b] = tie_high[b];
    end else begin : gen_low
      assign revision[b] = tie_low[b];
    end
  end

endmodule
