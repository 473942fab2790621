`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_LENGTH = 250.0;        // shortest rst_n allowed
  localparam realtime RESET_START = 1.0;
  localparam realtime SETTLE = 10.0;
  localparam realtime RUN_AFTER_RELEASE = 4000.0;  // the zero fill ends near 2.3 us

  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_FAULT_STATUS = 15'h0005;

  // CLOCKS
  // Every clock runs from time zero, the SPI clock too, although a host only clocks it in frames.
  logic clk_core = 1'b0;
  logic clk_samp = 1'b0;
  logic clk_spi = 1'b0;

  initial begin
    #(1.3);
    forever #(3.75) clk_core = ~clk_core;
  end

  initial begin
    #(17.7);
    forever #(30.545) clk_samp = ~clk_samp;
  end

  initial begin
    #(5.0);
    forever #(50.0) clk_spi = ~clk_spi;
  end

  // DEVICE UNDER TEST
  // rst_n is unknown at power-up. Its step to 0 is a falling edge, so the reset asserts at once in
  // every domain, before the first clock edge.
  logic       rst_n;
  logic [3:0] fe_i_sign = '0;
  logic [3:0] fe_i_mag = '0;
  logic [3:0] fe_q_sign = '0;
  logic [3:0] fe_q_mag = '0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire  [3:0] fe_agc;
  wire        epoch;
  wire        spi_miso;
  wire        irq;
  wire        fault;
  wire  [5:0] scan_out;

  paprika_trk dut (
    .clk_core  (clk_core),
    .clk_samp  (clk_samp),
    .clk_spi   (clk_spi),
    .rst_n     (rst_n),
    .fe_i_sign (fe_i_sign),
    .fe_i_mag  (fe_i_mag),
    .fe_q_sign (fe_q_sign),
    .fe_q_mag  (fe_q_mag),
    .fe_agc    (fe_agc),
    .epoch     (epoch),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .fault     (fault),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RANDOM SAMPLES
  always @(posedge clk_samp) begin
    #(5.0);
    {fe_q_mag, fe_q_sign, fe_i_mag, fe_i_sign} = $urandom;
  end

  // OUTPUT WATCH
  // The outputs are sampled every nanosecond rather than on every change, so that a zero-delay
  // glitch inside one time step is not taken for an unknown output.
  int          unknown_count;
  logic [15:0] outputs;

  assign outputs = {test_mode ? scan_out : 6'b0, spi_miso, fault, irq, epoch, fe_agc};

  initial begin
    #(RESET_START + SETTLE);
    forever begin
      if ($isunknown(outputs)) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("RESET_X unknown at %0.1f ns: fe_agc=%b epoch=%b irq=%b fault=%b spi_miso=%b scan_out=%b",
                   $realtime, fe_agc, epoch, irq, fault, spi_miso, scan_out);
      end
      #(1.0);
    end
  end

  // SPI READ
  // clk_spi keeps running, so a frame starts on a falling edge and ends on the one after its
  // 56th rising edge.
  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] frame;

    frame = {1'b1, address, 40'd0};
    data = '0;
    @(negedge clk_spi);
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    for (int edge_index = 0; edge_index < 56; edge_index++) begin
      @(posedge clk_spi);
      if (edge_index >= 24)
        data = {data[30:0], spi_miso};
      @(negedge clk_spi);
      if (edge_index < 55)
        spi_mosi = frame[54 - edge_index];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200.0);
  endtask

  // SEQUENCE
  logic [31:0] status;
  logic [31:0] fault_status;
  int          failures;

  initial begin
    void'($value$plusargs("test_mode=%b", test_mode));
    $display("RESET_X test_mode=%0b, rst_n low for %0.0f ns", test_mode, RESET_LENGTH);

    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(RUN_AFTER_RELEASE);

    // The SPI clock is replaced by clk_core in test mode, so the registers are read only in use.
    if (!test_mode) begin
      spi_read(ADDR_STATUS, status);
      spi_read(ADDR_FAULT_STATUS, fault_status);
      $display("RESET_X STATUS=%h FAULT_STATUS=%h at %0.1f ns", status, fault_status, $realtime);
      if ($isunknown(status) || status[0] !== 1'b1 || status[3:2] !== 2'b00) begin
        $display("RESET_X STATUS does not show the fill done with both domains out of reset");
        failures++;
      end
      if (fault_status !== 32'd0) begin
        $display("RESET_X FAULT_STATUS is not 0 after the fill");
        failures++;
      end
    end

    if (unknown_count > 0) begin
      $display("RESET_X %0d samples with an unknown output", unknown_count);
      failures++;
    end
    if (failures > 0)
      $error("RESET_X FAIL");
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
