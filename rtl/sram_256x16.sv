// 256x16 single-port SRAM with output register and BIST compare slice.
module sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [15:0] macro_dout;
  logic        read_issued;

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_en ? (bist_men & bist_ren) : (men & ren);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (read_issued) begin
      dout <= macro_dout;
    end
  end

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && bist_en && (dout != {16{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
