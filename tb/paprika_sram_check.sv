`timescale 1ns/1ps

module paprika_sram_check (
  input  logic clk,
  input  logic men,
  input  logic bist_men,
  input  logic bist_en,
  output logic stuck
);

  // ENABLES AROUND A CHANGE OF A_BIST_EN
  // A_MEN and A_BIST_MEN must be low at the two edges before and the two edges after the change.
  // The first two edges are not judged, because they may still see the state before reset.
  // Nor is anything judged during the bench's scan flush (paprika_tb_pkg::scan_flush), nor at
  // the first two edges after it.
  int         edges;
  logic       en_before;
  logic [1:0] enables_before;
  bit         changed_before;
  int         sessions = 0;

  always @(posedge clk) begin
    if ($isunknown(bist_en) || paprika_tb_pkg::scan_flush) begin
      edges = 0;
      changed_before = 1'b0;
    end else begin
      if (edges >= 2 && bist_en != en_before) begin
        assert (enables_before == 2'b00 && men === 1'b0 && bist_men === 1'b0)
          else $error("A_BIST_EN to %b at %0.1f ns, memory enables %b %b %b from two edges before",
                      bist_en, $realtime, enables_before[1], enables_before[0], men | bist_men);
      end
      if (changed_before) begin
        assert (men === 1'b0 && bist_men === 1'b0)
          else $error("A_MEN %b and A_BIST_MEN %b at %0.1f ns, one cycle after A_BIST_EN changed",
                      men, bist_men, $realtime);
      end
      changed_before = edges >= 2 && bist_en != en_before;
      // A session starts where a clock edge finds A_BIST_EN high after an edge that found it low.
      if (edges >= 2 && bist_en === 1'b1 && en_before === 1'b0)
        sessions++;
      enables_before = {enables_before[0], men !== 1'b0 || bist_men !== 1'b0};
      en_before = bist_en;
      edges++;
    end
  end

  // PLANTED FAULT
  // +fault_macro=NAME selects the macro whose wrapper instance is u_NAME, which keeps its name in
  // the flat netlist. Its cell is stuck from the second MBIST on, while A_BIST_EN is high.
  // Sessions are counted at clock edges after the first two (above), not at every rise of
  // A_BIST_EN: with random initial values the net can rise at 0 ns, before reset, and a count of
  // that rise planted the fault in the first MBIST (final netlist, random start seed 2).
  string macro_name;
  bit    selected;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("fault_macro=%s", macro_name))
      selected = contains($sformatf("%m"), {"u_", macro_name, "."});
  end

  assign stuck = selected && sessions >= 2 && bist_en === 1'b1;

endmodule
