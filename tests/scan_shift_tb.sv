`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 6;
  localparam int      BLOCK = 64;          // 0011 repeated
  localparam realtime PERIOD = 40.0;       // 25 MHz shift
  localparam realtime STROBE = 5.0;        // before each rising edge

  // CLOCKS
  // clk_samp and clk_spi stay low, so a flop that does not take clk_core through the test clock
  // muxes never shifts and its chain fails.
  logic clk_core = 1'b0;
  logic clk_samp = 1'b0;
  logic clk_spi = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // DEVICE UNDER TEST
  // rst_n stays high and no reset comes first, so every flop starts unknown until the pattern
  // reaches it. spi_cs_n stays high, so the chip-select reset of the SPI shifter would break its
  // chain if test_mode did not hold that reset off.
  logic       rst_n = 1'b1;
  logic       spi_cs_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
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
    .fe_i_sign (4'd0),
    .fe_i_mag  (4'd0),
    .fe_q_sign (4'd0),
    .fe_q_mag  (4'd0),
    .fe_agc    (fe_agc),
    .epoch     (epoch),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .fault     (fault),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // After the 0011 block comes a single 1, placed two bits later on each chain than on the one
  // before, so that two chains crossed between their pads fail even at equal length.
  function automatic int marker_index(int chain);
    return BLOCK + 4 + 2 * chain;
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    if (index < BLOCK)
      return (index % 4) >= 2;
    return index == marker_index(chain);
  endfunction

  // SHIFT AND COMPARE
  int length [CHAINS];
  int last_one [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int shifts_total;
  int failures;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN_SHIFT no length given for chain %0d", chain);
        failures++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      last_one[chain] = -1;
      first_mismatch[chain] = -1;
    end
    shifts_total = longest + marker_index(CHAINS) + 16;
    $display("SCAN_SHIFT %0d shifts at %0.0f ns", shifts_total, PERIOD);

    #(PERIOD / 2.0 - STROBE);
    for (int shifts = 0; shifts <= shifts_total; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= length[chain] && scan_out[chain] !== pattern_bit(chain, shifts - length[chain])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = shifts;
        end
        if (scan_out[chain] === 1'b1)
          last_one[chain] = shifts;
        scan_in[chain] = pattern_bit(chain, shifts);
      end
      #(PERIOD);
    end

    // The last 1 seen is the marker, and its delay is the length that the chain really has.
    for (int chain = 0; chain < CHAINS; chain++) begin
      string marker;
      string first;

      marker = (last_one[chain] < 0) ? "marker never seen"
                                     : $sformatf("marker after %0d shifts", last_one[chain] - marker_index(chain));
      first = (first_mismatch[chain] < 0) ? "" : $sformatf(", first after %0d shifts", first_mismatch[chain]);
      $display("SCAN_SHIFT chain %0d: length %0d, %s, %0d mismatches%s",
               chain, length[chain], marker, mismatches[chain], first);
      if (mismatches[chain] > 0)
        failures++;
    end
    if (failures > 0)
      $error("SCAN_SHIFT FAIL");
    else
      $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
