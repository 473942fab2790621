`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  paprika_sram_check u_check (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_men (A_BIST_MEN),
    .bist_en  (A_BIST_EN),
    .stuck    (stuck)
  );

  // Word 90 bit 13 is set again at every falling edge, so no write of 0 reaches a read.
  always @(negedge A_CLK)
    if (stuck)
      i_SRAM_1P_behavioral_bm_bist.memory[90][13] = 1'b1;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  paprika_sram_check u_check (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_men (A_BIST_MEN),
    .bist_en  (A_BIST_EN),
    .stuck    (stuck)
  );

  // Word 90 bit 13 is set again at every falling edge, so no write of 0 reaches a read.
  always @(negedge A_CLK)
    if (stuck)
      i_SRAM_1P_behavioral_bm_bist.memory[90][13] = 1'b1;

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  logic stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  paprika_sram_check u_check (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_men (A_BIST_MEN),
    .bist_en  (A_BIST_EN),
    .stuck    (stuck)
  );

  // Word 90 bit 13 is set again at every falling edge, so no write of 0 reaches a read.
  always @(negedge A_CLK)
    if (stuck)
      i_SRAM_1P_behavioral_bm_bist.memory[90][13] = 1'b1;

endmodule
