// Single-port SRAM macro with its command, DOUT and BIST command registers and compare slices.
module sram_wrapper #(
  parameter int WIDTH        = 64,  // 64, 32 or 16
  parameter bit KEEP_ADDRESS = 0    // keep the address of each DOUT word
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic             check,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout,
  output logic             dout_poison,
  output logic [7:0]       dout_address,
  output logic             command_error,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam int SLICES = WIDTH / 16;

  // LOCAL RESET
  logic reset_release;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  // Test mode takes rst_n straight through because the scan chain shifts through reset_release.
  // The select is a kit mux cell, since synthesis otherwise adds a term reset_release & rst_n
  // through which the pin reaches the wrapper's clear pins while test_mode is held low.
  sg13g2_mux2_2 u_test_mux (
    .A0 (reset_release),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (local_rst_n)
  );

  // GATES IN RESET
  // Every clock gate stays open while its bank is in reset. The clear needs no clock in silicon,
  // but a simulation that starts with the reset already low has no edge on it, and a closed bank
  // would keep its initial value.
  logic in_reset;

  assign in_reset = ~local_rst_n;

  // FUNCTIONAL COMMAND REGISTER
  // The command and write data are registered beside the macro as well. The macro clock runs
  // ahead of the register tree, and the crossing from state_store did not fit the shortened cycle.
  // Address and data load only with men, since the macro ignores them without it.
  logic             command_men;
  logic             command_wen;
  logic             command_ren;
  logic [7:0]       command_addr;
  logic             command_check;
  logic [WIDTH-1:0] command_din;
  logic             clk_command;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (in_reset | men),
    .test_enable (scan_en),
    .clk_gated   (clk_command)
  );

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      command_men <= 1'b0;
      command_wen <= 1'b0;
      command_ren <= 1'b0;
    end else begin
      command_men <= men;
      command_wen <= wen;
      command_ren <= ren;
    end
  end

  always_ff @(posedge clk_command or negedge local_rst_n) begin
    if (!local_rst_n) begin
      command_addr  <= 8'd0;
      command_check <= 1'b0;
      command_din   <= '0;
    end else begin
      command_addr  <= addr;
      command_check <= check;
      command_din   <= din;
    end
  end

  // COMMAND CHECK
  // Idle, read and write set an even number of men, wen and ren, and a granted command carries
  // the parity of wen and addr. Anything else keeps A_MEN low for the cycle. A functional command
  // that meets the BIST select is blocked too, since MBIST silences every client before it
  // selects a macro, so the select can only be an upset.
  logic local_en;
  logic command_block;
  logic macro_men;

  assign command_block = (command_men ^ command_wen ^ command_ren)
                       | (command_men & (command_check != ^{command_wen, command_addr}))
                       | (command_men & local_en);
  assign macro_men     = command_men & ~command_block;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      command_error <= 1'b0;
    end else begin
      command_error <= command_block;
    end
  end

  // BIST COMMAND REGISTER
  // The command is registered beside the macro because its broadcast from mbist_ctrl spans the
  // whole macro column. The controller allows for the extra cycle.
  // The bank runs while bist_en or its copy is high, so it also takes the fall of bist_en. The
  // clear comes while bist_en is low and stays on the free clock.
  logic       local_men;
  logic       local_wen;
  logic       local_ren;
  logic [7:0] local_addr;
  logic       local_data;
  logic       local_check;
  logic       local_expect;
  logic       local_clear;
  logic       clk_bist;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (in_reset | bist_en | local_en),
    .test_enable (scan_en),
    .clk_gated   (clk_bist)
  );

  always_ff @(posedge clk_bist or negedge local_rst_n) begin
    if (!local_rst_n) begin
      local_en     <= 1'b0;
      local_men    <= 1'b0;
      local_wen    <= 1'b0;
      local_ren    <= 1'b0;
      local_addr   <= 8'd0;
      local_data   <= 1'b0;
      local_check  <= 1'b0;
      local_expect <= 1'b0;
    end else begin
      local_en     <= bist_en;
      local_men    <= bist_men;
      local_wen    <= bist_wen;
      local_ren    <= bist_ren;
      local_addr   <= bist_addr;
      local_data   <= bist_data;
      local_check  <= bist_check;
      local_expect <= bist_expect;
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      local_clear <= 1'b0;
    end else begin
      local_clear <= bist_clear;
    end
  end

  // MACRO
  logic [WIDTH-1:0] macro_dout;

  if (WIDTH == 64) begin : gen_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (command_wen),
      .A_REN       (command_ren),
      .A_ADDR      (command_addr),
      .A_DIN       (command_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (local_en),
      .A_BIST_MEN  (local_men),
      .A_BIST_WEN  (local_wen),
      .A_BIST_REN  (local_ren),
      .A_BIST_ADDR (local_addr),
      .A_BIST_DIN  ({WIDTH{local_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (WIDTH == 32) begin : gen_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (command_wen),
      .A_REN       (command_ren),
      .A_ADDR      (command_addr),
      .A_DIN       (command_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (local_en),
      .A_BIST_MEN  (local_men),
      .A_BIST_WEN  (local_wen),
      .A_BIST_REN  (local_ren),
      .A_BIST_ADDR (local_addr),
      .A_BIST_DIN  ({WIDTH{local_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : gen_macro
    RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (command_wen),
      .A_REN       (command_ren),
      .A_ADDR      (command_addr),
      .A_DIN       (command_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (local_en),
      .A_BIST_MEN  (local_men),
      .A_BIST_WEN  (local_wen),
      .A_BIST_REN  (local_ren),
      .A_BIST_ADDR (local_addr),
      .A_BIST_DIN  ({WIDTH{local_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end

  // OUTPUT REGISTER
  logic read_issued;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (local_en ? (local_men & local_ren) : (command_men & command_ren)) | command_block;
    end
  end

  logic clk_dout;

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (in_reset | read_issued),
    .test_enable (scan_en),
    .clk_gated   (clk_dout)
  );

  // A blocked command loads the word that the macro output still holds, marked as poisoned.
  always_ff @(posedge clk_dout or negedge local_rst_n) begin
    if (!local_rst_n) begin
      dout        <= '0;
      dout_poison <= 1'b0;
    end else begin
      dout        <= macro_dout;
      dout_poison <= command_error;
    end
  end

  // READ ADDRESS
  // The address is delayed to the cycle of the macro output, since the command register may
  // already hold the next command when DOUT loads.
  if (KEEP_ADDRESS) begin : gen_address
    logic [7:0] read_address;

    always_ff @(posedge clk or negedge local_rst_n) begin
      if (!local_rst_n) begin
        read_address <= 8'd0;
      end else begin
        read_address <= command_addr;
      end
    end

    always_ff @(posedge clk_dout or negedge local_rst_n) begin
      if (!local_rst_n) begin
        dout_address <= 8'd0;
      end else begin
        dout_address <= read_address;
      end
    end
  end else begin : gen_no_address
    assign dout_address = 8'd0;
  end

  // BIST COMPARE
  // The compare takes two cycles, a mismatch flag per 16 bits and then their OR, because the
  // whole word against the expected value and its enable did not fit one cycle.
  logic [SLICES-1:0] mismatch;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      mismatch <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        mismatch[s] <= local_check && local_en && (dout[s*16 +: 16] != {16{local_expect}});
      end
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      bist_fail <= 1'b0;
    end else if (local_clear) begin
      bist_fail <= 1'b0;
    end else if (|mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
