// Paprika-TRK chip top with its pad ring.
module paprika_trk #(
  parameter int NUM_CHANNELS = 8
) (
  input  wire       clk_core,
  input  wire       clk_samp,
  input  wire       clk_spi,
  input  wire       rst_n,
  input  wire [3:0] fe_i_sign,
  input  wire [3:0] fe_i_mag,
  input  wire [3:0] fe_q_sign,
  input  wire [3:0] fe_q_mag,
  output wire [3:0] fe_agc,
  output wire       epoch,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  output wire       fault,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] scan_in,
  output wire [5:0] scan_out
);

  // CORE SIDE OF THE PADS
  wire       core_clk_core;
  wire       core_clk_samp;
  wire       core_clk_spi;
  wire       core_rst_n;
  wire [3:0] core_fe_i_sign;
  wire [3:0] core_fe_i_mag;
  wire [3:0] core_fe_q_sign;
  wire [3:0] core_fe_q_mag;
  wire [3:0] core_fe_agc;
  wire       core_epoch;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire       core_fault;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [5:0] core_scan_in;
  wire [5:0] core_scan_out;

  trk_core #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_core (
    .clk_core  (core_clk_core),
    .clk_samp  (core_clk_samp),
    .clk_spi   (core_clk_spi),
    .rst_n     (core_rst_n),
    .fe_i_sign (core_fe_i_sign),
    .fe_i_mag  (core_fe_i_mag),
    .fe_q_sign (core_fe_q_sign),
    .fe_q_mag  (core_fe_q_mag),
    .fe_agc    (core_fe_agc),
    .epoch     (core_epoch),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .fault     (core_fault),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out)
  );

  // CLOCK AND RESET PADS
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_clk_samp (.pad(clk_samp), .p2c(core_clk_samp));
  (* keep *) sg13g2_IOPadIn u_pad_clk_spi  (.pad(clk_spi),  .p2c(core_clk_spi));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n    (.pad(rst_n),    .p2c(core_rst_n));

  // SAMPLE INPUT PADS
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_sign_0 (.pad(fe_i_sign[0]), .p2c(core_fe_i_sign[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_sign_1 (.pad(fe_i_sign[1]), .p2c(core_fe_i_sign[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_sign_2 (.pad(fe_i_sign[2]), .p2c(core_fe_i_sign[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_sign_3 (.pad(fe_i_sign[3]), .p2c(core_fe_i_sign[3]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_mag_0  (.pad(fe_i_mag[0]),  .p2c(core_fe_i_mag[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_mag_1  (.pad(fe_i_mag[1]),  .p2c(core_fe_i_mag[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_mag_2  (.pad(fe_i_mag[2]),  .p2c(core_fe_i_mag[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_i_mag_3  (.pad(fe_i_mag[3]),  .p2c(core_fe_i_mag[3]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_sign_0 (.pad(fe_q_sign[0]), .p2c(core_fe_q_sign[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_sign_1 (.pad(fe_q_sign[1]), .p2c(core_fe_q_sign[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_sign_2 (.pad(fe_q_sign[2]), .p2c(core_fe_q_sign[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_sign_3 (.pad(fe_q_sign[3]), .p2c(core_fe_q_sign[3]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_mag_0  (.pad(fe_q_mag[0]),  .p2c(core_fe_q_mag[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_mag_1  (.pad(fe_q_mag[1]),  .p2c(core_fe_q_mag[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_mag_2  (.pad(fe_q_mag[2]),  .p2c(core_fe_q_mag[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fe_q_mag_3  (.pad(fe_q_mag[3]),  .p2c(core_fe_q_mag[3]));

  // BOARD OUTPUTS, 10 PF LOAD
  (* keep *) sg13g2_IOPadOut16mA u_pad_fe_agc_0 (.pad(fe_agc[0]), .c2p(core_fe_agc[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fe_agc_1 (.pad(fe_agc[1]), .c2p(core_fe_agc[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fe_agc_2 (.pad(fe_agc[2]), .c2p(core_fe_agc[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fe_agc_3 (.pad(fe_agc[3]), .c2p(core_fe_agc[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_epoch    (.pad(epoch),     .c2p(core_epoch));

  // HOST PADS
  (* keep *) sg13g2_IOPadIn     u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn     u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadOut4mA u_pad_irq      (.pad(irq),      .c2p(core_irq));
  (* keep *) sg13g2_IOPadOut4mA u_pad_fault    (.pad(fault),    .c2p(core_fault));

  // TEST PADS
  (* keep *) sg13g2_IOPadIn     u_pad_test_mode  (.pad(test_mode),   .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_en    (.pad(scan_en),     .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_0  (.pad(scan_in[0]),  .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_1  (.pad(scan_in[1]),  .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_2  (.pad(scan_in[2]),  .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_3  (.pad(scan_in[3]),  .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_4  (.pad(scan_in[4]),  .p2c(core_scan_in[4]));
  (* keep *) sg13g2_IOPadIn     u_pad_scan_in_5  (.pad(scan_in[5]),  .p2c(core_scan_in[5]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));

  // CORE SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  // PAD RING SUPPLY PADS
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_6 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_7 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_6 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_7 ();

endmodule
