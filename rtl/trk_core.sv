// Tracking core: channels, loop engine, state memories and host interface.
module trk_core #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic       clk_core,
  input  logic       clk_samp,
  input  logic       clk_spi,
  input  logic       rst_n,
  input  logic [3:0] fe_i_sign,
  input  logic [3:0] fe_i_mag,
  input  logic [3:0] fe_q_sign,
  input  logic [3:0] fe_q_mag,
  output logic [3:0] fe_agc,
  output logic       epoch,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       fault,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  localparam int N = NUM_CHANNELS;

  // CLOCKS AND RESETS
  logic clk_samp_mux;
  logic clk_spi_mux;
  logic rst_core_n;      // rst_n only
  logic rst_dp_n;        // rst_n or CORE_RESET
  logic rst_samp_hard_n; // rst_n only, sample domain
  logic rst_samp_n;      // rst_n or SAMPLE_RESET
  logic core_reset;
  logic sample_reset;
  logic datapath_arst_n;
  logic sample_arst_n;

  clock_mux u_samp_clock_mux (
    .clk_func (clk_samp),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (clk_samp_mux)
  );

  clock_mux u_spi_clock_mux (
    .clk_func (clk_spi),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (clk_spi_mux)
  );

  // In test mode the register resets are scan flops, so they must not clear the synchronizers.
  assign datapath_arst_n = rst_n & (test_mode | ~core_reset);
  assign sample_arst_n   = rst_n & (test_mode | ~sample_reset);

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_core_n)
  );

  reset_sync u_datapath_reset_sync (
    .clk        (clk_core),
    .arst_n     (datapath_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_dp_n)
  );

  reset_sync u_samp_hard_reset_sync (
    .clk        (clk_samp_mux),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_samp_hard_n)
  );

  reset_sync u_samp_reset_sync (
    .clk        (clk_samp_mux),
    .arst_n     (sample_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_samp_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 6'b0;

  // SAMPLES
  logic        sample_valid;
  logic [16:0] sample_word;   // {epoch flag, q_mag, q_sign, i_mag, i_sign}
  logic [31:0] agc_level;
  logic        agc_send;
  logic [63:0] mag_count;

  sample_frontend u_frontend (
    .clk_samp        (clk_samp_mux),
    .clk_core        (clk_core),
    .rst_samp_n      (rst_samp_n),
    .rst_samp_hard_n (rst_samp_hard_n),
    .rst_core_n      (rst_core_n),
    .rst_dp_n        (rst_dp_n),
    .fe_i_sign       (fe_i_sign),
    .fe_i_mag        (fe_i_mag),
    .fe_q_sign       (fe_q_sign),
    .fe_q_mag        (fe_q_mag),
    .fe_agc          (fe_agc),
    .epoch           (epoch),
    .agc_level       (agc_level),
    .agc_send        (agc_send),
    .sample_valid    (sample_valid),
    .sample_word     (sample_word),
    .mag_count       (mag_count)
  );

  // CHANNEL SETTINGS
  logic [N-1:0]    ch_enable;
  logic [2*N-1:0]  ch_fe_sel;
  logic [5*N-1:0]  ch_prn;
  logic [N-1:0]    ch_code_epoch;
  logic [14*N-1:0] ch_int_length;
  logic [31*N-1:0] ch_code_init;
  logic [32*N-1:0] carrier_center;
  logic [32*N-1:0] code_center;
  logic [N-1:0]    start_req;

  // CHANNELS
  logic [63:0]      rate_bus;      // {code rate, carrier rate}
  logic [N-1:0]     rate_load;
  logic [N-1:0]     start_arm;
  logic [N-1:0]     rate_late;
  logic [N-1:0]     dump_valid;
  logic [108*N-1:0] dump_data;     // {IE, IP, IL, QE, QP, QL}
  logic [14*N-1:0]  dump_length;
  logic             meas_snap_en;
  logic [124*N-1:0] snap_data;
  logic [N-1:0]     ch_running;
  logic [N-1:0]     ch_start_pending;
  logic [32*N-1:0]  ch_rate_carrier;
  logic [32*N-1:0]  ch_rate_code;

  for (genvar i = 0; i < N; i++) begin : gen_channel
    channel #(
      .CHANNEL      (i),
      .NUM_CHANNELS (N)
    ) u_channel (
      .clk            (clk_core),
      .rst_n          (rst_dp_n),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid),
      .sample_word    (sample_word),
      .cfg_enable     (ch_enable[i]),
      .cfg_fe_sel     (ch_fe_sel[2*i +: 2]),
      .cfg_prn        (ch_prn[5*i +: 5]),
      .cfg_code_epoch (ch_code_epoch[i]),
      .cfg_int_length (ch_int_length[14*i +: 14]),
      .cfg_code_init  (ch_code_init[31*i +: 31]),
      .start_arm      (start_arm[i]),
      .rate_bus       (rate_bus),
      .rate_load      (rate_load[i]),
      .rate_late      (rate_late[i]),
      .dump_valid     (dump_valid[i]),
      .dump_data      (dump_data[108*i +: 108]),
      .dump_length    (dump_length[14*i +: 14]),
      .meas_snap_en   (meas_snap_en),
      .snap_data      (snap_data[124*i +: 124]),
      .running        (ch_running[i]),
      .start_pending  (ch_start_pending[i]),
      .rate_carrier   (ch_rate_carrier[32*i +: 32]),
      .rate_code      (ch_rate_code[32*i +: 32])
    );
  end

  // DUMP GATHER
  logic        dm_req;
  logic        dm_req_copy;
  logic [7:0]  dm_addr;
  logic        dm_check;
  logic [59:0] dm_wdata;
  logic        dm_gnt;
  logic        upd_valid;
  logic [3:0]  upd_channel;
  logic        upd_channel_parity;
  logic        upd_take;
  logic        dump_hold;
  logic [3:0]  dump_hold_channel;
  logic [N-1:0] discard;
  logic        engine_idle;
  logic        overrun_valid;
  logic [3:0]  overrun_channel;
  logic        overrun_ready;
  logic        overrun_pulse;
  logic [13:0] lost_length;
  logic        dump_to_rate_valid;
  logic [7:0]  dump_to_rate_cycles;

  dump_gather #(
    .NUM_CHANNELS (N)
  ) u_gather (
    .clk                 (clk_core),
    .rst_n               (rst_dp_n),
    .scan_en             (scan_en),
    .dump_valid          (dump_valid),
    .dump_data           (dump_data),
    .dump_length         (dump_length),
    .dm_req              (dm_req),
    .dm_req_copy         (dm_req_copy),
    .dm_addr             (dm_addr),
    .dm_check            (dm_check),
    .dm_wdata            (dm_wdata),
    .dm_gnt              (dm_gnt),
    .upd_valid           (upd_valid),
    .upd_channel         (upd_channel),
    .upd_channel_parity  (upd_channel_parity),
    .upd_take            (upd_take),
    .dump_hold           (dump_hold),
    .dump_hold_channel   (dump_hold_channel),
    .discard             (discard),
    .rate_load           (rate_load),
    .engine_idle         (engine_idle),
    .overrun_valid       (overrun_valid),
    .overrun_channel     (overrun_channel),
    .overrun_ready       (overrun_ready),
    .overrun_pulse       (overrun_pulse),
    .lost_length         (lost_length),
    .dump_to_rate_valid  (dump_to_rate_valid),
    .dump_to_rate_cycles (dump_to_rate_cycles)
  );

  // LOOP ENGINE
  logic [17:0] gain_carrier_1;
  logic [17:0] gain_carrier_2;
  logic [17:0] gain_code_1;
  logic [17:0] gain_code_2;
  logic [4:0]  disc_shift_carrier;
  logic [4:0]  disc_shift_code;
  logic [4:0]  ref_shift_carrier_1;
  logic [4:0]  ref_shift_carrier_2;
  logic [4:0]  ref_shift_code_1;
  logic [4:0]  ref_shift_code_2;
  logic [30:0] bound_carrier;
  logic [30:0] bound_code;
  logic        fill_done;

  // engine ports on the state memories, read data three cycles after the request
  logic        eng_lsa_en, eng_lsa_we, eng_lsb_en, eng_lsb_we;
  logic        eng_gda_en, eng_gda_we, eng_gdb_en, eng_gdb_we;
  logic        eng_ref_en, eng_ref_we, eng_dump_en;
  logic [5:0]  eng_enable_copy;   // lsa, lsb, gda, gdb, ref, dump
  logic        eng_sequence_error;
  logic [7:0]  eng_lsa_addr, eng_lsb_addr, eng_gda_addr, eng_gdb_addr, eng_ref_addr, eng_dump_addr;
  logic        eng_lsa_check, eng_lsb_check, eng_gda_check, eng_gdb_check, eng_ref_check, eng_dump_check;
  logic [56:0] eng_lsa_wdata, eng_lsb_wdata, eng_gda_wdata, eng_gdb_wdata;
  logic [25:0] eng_ref_wdata;
  logic [56:0] eng_lsa_rdata, eng_lsb_rdata, eng_gda_rdata, eng_gdb_rdata;
  logic [25:0] eng_ref_rdata;
  logic [59:0] eng_dump_rdata;
  logic [5:0]  eng_single;   // lsa, lsb, gda, gdb, ref, dump
  logic [5:0]  eng_double;

  logic        ref_in_valid;
  logic [17:0] ref_error_carrier;
  logic [17:0] ref_error_code;
  logic [24:0] ref_integrator_carrier;
  logic [24:0] ref_integrator_code;
  logic [31:0] ref_center_carrier;
  logic [31:0] ref_center_code;
  logic        ref_out_valid;
  logic [31:0] ref_rate_carrier;
  logic [31:0] ref_rate_code;
  logic [24:0] ref_next_carrier;
  logic [24:0] ref_next_code;

  logic        busy_valid;
  logic [3:0]  busy_channel;
  logic        eng_event_valid;
  logic [14:0] eng_event_data;
  logic        eng_event_ready;
  logic        update_done;
  logic        reload_pulse;
  logic        update_cycles_valid;
  logic [7:0]  update_cycles;
  logic        eng_uncorrectable;

  loop_engine #(
    .NUM_CHANNELS (N)
  ) u_engine (
    .clk                    (clk_core),
    .rst_n                  (rst_dp_n),
    .scan_en                (scan_en),
    .upd_valid              (upd_valid),
    .upd_channel            (upd_channel),
    .upd_channel_parity     (upd_channel_parity),
    .upd_take               (upd_take),
    .dump_hold              (dump_hold),
    .dump_hold_channel      (dump_hold_channel),
    .engine_idle            (engine_idle),
    .start_req              (start_req),
    .fill_done              (fill_done),
    .start_arm              (start_arm),
    .discard                (discard),
    .gain_carrier_1         (gain_carrier_1),
    .gain_carrier_2         (gain_carrier_2),
    .gain_code_1            (gain_code_1),
    .gain_code_2            (gain_code_2),
    .disc_shift_carrier     (disc_shift_carrier),
    .disc_shift_code        (disc_shift_code),
    .bound_carrier          (bound_carrier),
    .bound_code             (bound_code),
    .carrier_center         (carrier_center),
    .code_center            (code_center),
    .ref_in_valid           (ref_in_valid),
    .ref_error_carrier      (ref_error_carrier),
    .ref_error_code         (ref_error_code),
    .ref_integrator_carrier (ref_integrator_carrier),
    .ref_integrator_code    (ref_integrator_code),
    .ref_center_carrier     (ref_center_carrier),
    .ref_center_code        (ref_center_code),
    .ref_out_valid          (ref_out_valid),
    .ref_rate_carrier       (ref_rate_carrier),
    .ref_rate_code          (ref_rate_code),
    .ref_next_carrier       (ref_next_carrier),
    .ref_next_code          (ref_next_code),
    .lsa_en                 (eng_lsa_en),
    .lsa_we                 (eng_lsa_we),
    .lsa_addr               (eng_lsa_addr),
    .lsa_check              (eng_lsa_check),
    .lsa_wdata              (eng_lsa_wdata),
    .lsa_rdata              (eng_lsa_rdata),
    .lsb_en                 (eng_lsb_en),
    .lsb_we                 (eng_lsb_we),
    .lsb_addr               (eng_lsb_addr),
    .lsb_check              (eng_lsb_check),
    .lsb_wdata              (eng_lsb_wdata),
    .lsb_rdata              (eng_lsb_rdata),
    .gda_en                 (eng_gda_en),
    .gda_we                 (eng_gda_we),
    .gda_addr               (eng_gda_addr),
    .gda_check              (eng_gda_check),
    .gda_wdata              (eng_gda_wdata),
    .gda_rdata              (eng_gda_rdata),
    .gdb_en                 (eng_gdb_en),
    .gdb_we                 (eng_gdb_we),
    .gdb_addr               (eng_gdb_addr),
    .gdb_check              (eng_gdb_check),
    .gdb_wdata              (eng_gdb_wdata),
    .gdb_rdata              (eng_gdb_rdata),
    .ref_en                 (eng_ref_en),
    .ref_we                 (eng_ref_we),
    .ref_addr               (eng_ref_addr),
    .ref_check              (eng_ref_check),
    .ref_wdata              (eng_ref_wdata),
    .ref_rdata              (eng_ref_rdata),
    .dump_en                (eng_dump_en),
    .port_enable_copy       (eng_enable_copy),
    .dump_addr              (eng_dump_addr),
    .dump_check             (eng_dump_check),
    .dump_rdata             (eng_dump_rdata),
    .mem_single             (eng_single),
    .mem_double             (eng_double),
    .rate_bus               (rate_bus),
    .rate_load              (rate_load),
    .busy_valid             (busy_valid),
    .busy_channel           (busy_channel),
    .event_valid            (eng_event_valid),
    .event_data             (eng_event_data),
    .event_ready            (eng_event_ready),
    .update_done            (update_done),
    .reload_pulse           (reload_pulse),
    .update_cycles_valid    (update_cycles_valid),
    .update_cycles          (update_cycles),
    .uncorrectable          (eng_uncorrectable),
    .sequence_error         (eng_sequence_error)
  );

  ref_loop u_ref (
    .clk                (clk_core),
    .rst_n              (rst_dp_n),
    .scan_en            (scan_en),
    .in_valid           (ref_in_valid),
    .error_carrier      (ref_error_carrier),
    .error_code         (ref_error_code),
    .integrator_carrier (ref_integrator_carrier),
    .integrator_code    (ref_integrator_code),
    .center_carrier     (ref_center_carrier),
    .center_code        (ref_center_code),
    .shift_carrier_1    (ref_shift_carrier_1),
    .shift_carrier_2    (ref_shift_carrier_2),
    .shift_code_1       (ref_shift_code_1),
    .shift_code_2       (ref_shift_code_2),
    .out_valid          (ref_out_valid),
    .rate_carrier       (ref_rate_carrier),
    .rate_code          (ref_rate_code),
    .next_carrier       (ref_next_carrier),
    .next_code          (ref_next_code)
  );

  // MEASUREMENTS
  logic [7:0]  meas_period;
  logic        mw_req;
  logic        mw_req_copy;
  logic        mw_bank;
  logic [7:0]  mw_addr;
  logic        mw_check;
  logic [30:0] mw_wdata;
  logic        mw_gnt;
  logic        meas_done;
  logic        newest_bank;
  logic [23:0] meas_count;
  logic [31:0] epoch_count;

  meas_writer #(
    .NUM_CHANNELS (N)
  ) u_meas (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .sample_valid (sample_valid),
    .epoch_flag   (sample_word[16]),
    .meas_period  (meas_period),
    .meas_snap_en (meas_snap_en),
    .snap_data    (snap_data),
    .mw_req       (mw_req),
    .mw_req_copy  (mw_req_copy),
    .mw_bank      (mw_bank),
    .mw_addr      (mw_addr),
    .mw_check     (mw_check),
    .mw_wdata     (mw_wdata),
    .mw_gnt       (mw_gnt),
    .meas_done    (meas_done),
    .newest_bank  (newest_bank),
    .meas_count   (meas_count),
    .epoch_count  (epoch_count)
  );

  // EVENT LOG
  logic        ev_req;
  logic        ev_req_copy;
  logic        ev_we;
  logic [7:0]  ev_addr;
  logic        ev_check;
  logic [14:0] ev_wdata;
  logic        ev_gnt;
  logic        ev_rvalid;
  logic [15:0] ev_rdata;
  logic        store_event_valid;
  logic [14:0] store_event_data;
  logic        store_event_ready;
  logic        pop_req;
  logic        pop_ack;
  logic [16:0] pop_data;
  logic [8:0]  event_count;
  logic [15:0] event_dropped;
  logic        event_logged;

  event_logger u_events (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .eng_valid     (eng_event_valid),
    .eng_data      (eng_event_data),
    .eng_ready     (eng_event_ready),
    .store_valid   (store_event_valid),
    .store_data    (store_event_data),
    .store_ready   (store_event_ready),
    .overrun_valid (overrun_valid),
    .overrun_data  ({3'd4, overrun_channel, 8'd0}),
    .overrun_ready (overrun_ready),
    .ev_req        (ev_req),
    .ev_req_copy   (ev_req_copy),
    .ev_we         (ev_we),
    .ev_addr       (ev_addr),
    .ev_check      (ev_check),
    .ev_wdata      (ev_wdata),
    .ev_gnt        (ev_gnt),
    .ev_rvalid     (ev_rvalid),
    .ev_rdata      (ev_rdata),
    .pop_req       (pop_req),
    .pop_ack       (pop_ack),
    .pop_data      (pop_data),
    .count         (event_count),
    .dropped       (event_dropped),
    .logged        (event_logged)
  );

  // STATE MEMORIES
  logic        scrub_enable;
  logic [15:0] scrub_interval;
  logic        inject_armed;
  logic [3:0]  inject_macro;
  logic [7:0]  inject_addr;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_double;
  logic        inject_done;
  logic        store_uncorrectable;
  logic [9:0]  command_error;   // the nine wrappers, then state_store
  logic        host_mem_req;
  logic [3:0]  host_mem_macro;
  logic [7:0]  host_mem_addr;
  logic        host_mem_half;
  logic        host_mem_ack;
  logic [31:0] host_mem_rdata;

  // functional macro pins, index order of the memory window
  logic [8:0]  mem_men;
  logic [8:0]  mem_wen;
  logic [8:0]  mem_ren;
  logic [71:0] mem_addr;
  logic [8:0]  mem_check;
  logic [8:0]  mem_poison;         // poison and address of each DOUT word
  logic [71:0] mem_dout_address;
  logic [63:0] mem_din_lsa, mem_din_lsb, mem_din_gda, mem_din_gdb, mem_din_dump;
  logic [31:0] mem_din_ref, mem_din_mb0, mem_din_mb1;
  logic [15:0] mem_din_evt;
  logic [63:0] mem_dout_lsa, mem_dout_lsb, mem_dout_gda, mem_dout_gdb, mem_dout_dump;
  logic [31:0] mem_dout_ref, mem_dout_mb0, mem_dout_mb1;
  logic [15:0] mem_dout_evt;

  state_store u_store (
    .clk              (clk_core),
    .rst_n            (rst_dp_n),
    .scan_en          (scan_en),
    .fill_done        (fill_done),
    .lsa_en           (eng_lsa_en),
    .lsa_we           (eng_lsa_we),
    .lsa_addr         (eng_lsa_addr),
    .lsa_check        (eng_lsa_check),
    .lsa_wdata        (eng_lsa_wdata),
    .lsa_rdata        (eng_lsa_rdata),
    .lsb_en           (eng_lsb_en),
    .lsb_we           (eng_lsb_we),
    .lsb_addr         (eng_lsb_addr),
    .lsb_check        (eng_lsb_check),
    .lsb_wdata        (eng_lsb_wdata),
    .lsb_rdata        (eng_lsb_rdata),
    .gda_en           (eng_gda_en),
    .gda_we           (eng_gda_we),
    .gda_addr         (eng_gda_addr),
    .gda_check        (eng_gda_check),
    .gda_wdata        (eng_gda_wdata),
    .gda_rdata        (eng_gda_rdata),
    .gdb_en           (eng_gdb_en),
    .gdb_we           (eng_gdb_we),
    .gdb_addr         (eng_gdb_addr),
    .gdb_check        (eng_gdb_check),
    .gdb_wdata        (eng_gdb_wdata),
    .gdb_rdata        (eng_gdb_rdata),
    .ref_en           (eng_ref_en),
    .ref_we           (eng_ref_we),
    .ref_addr         (eng_ref_addr),
    .ref_check        (eng_ref_check),
    .ref_wdata        (eng_ref_wdata),
    .ref_rdata        (eng_ref_rdata),
    .dump_en          (eng_dump_en),
    .engine_enable_copy (eng_enable_copy),
    .engine_error     (eng_sequence_error),
    .dump_addr        (eng_dump_addr),
    .dump_check       (eng_dump_check),
    .dump_rdata       (eng_dump_rdata),
    .eng_single       (eng_single),
    .eng_double       (eng_double),
    .busy_valid       (busy_valid),
    .busy_channel     (busy_channel),
    .dm_req           (dm_req),
    .dm_req_copy      (dm_req_copy),
    .dm_addr          (dm_addr),
    .dm_check         (dm_check),
    .dm_wdata         (dm_wdata),
    .dm_gnt           (dm_gnt),
    .mw_req           (mw_req),
    .mw_req_copy      (mw_req_copy),
    .mw_bank          (mw_bank),
    .mw_addr          (mw_addr),
    .mw_check         (mw_check),
    .mw_wdata         (mw_wdata),
    .mw_gnt           (mw_gnt),
    .ev_req           (ev_req),
    .ev_req_copy      (ev_req_copy),
    .ev_we            (ev_we),
    .ev_addr          (ev_addr),
    .ev_check         (ev_check),
    .ev_wdata         (ev_wdata),
    .ev_gnt           (ev_gnt),
    .ev_rvalid        (ev_rvalid),
    .ev_rdata         (ev_rdata),
    .host_req         (host_mem_req),
    .host_macro       (host_mem_macro),
    .host_addr        (host_mem_addr),
    .host_half        (host_mem_half),
    .host_ack         (host_mem_ack),
    .host_rdata       (host_mem_rdata),
    .scrub_enable     (scrub_enable),
    .scrub_interval   (scrub_interval),
    .inject_armed     (inject_armed),
    .inject_macro     (inject_macro),
    .inject_addr      (inject_addr),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_double    (inject_double),
    .inject_done      (inject_done),
    .event_valid      (store_event_valid),
    .event_data       (store_event_data),
    .event_ready      (store_event_ready),
    .uncorrectable    (store_uncorrectable),
    .command_error    (command_error[9]),
    .mem_men          (mem_men),
    .mem_wen          (mem_wen),
    .mem_ren          (mem_ren),
    .mem_addr         (mem_addr),
    .mem_check        (mem_check),
    .mem_din_lsa      (mem_din_lsa),
    .mem_din_lsb      (mem_din_lsb),
    .mem_din_gda      (mem_din_gda),
    .mem_din_gdb      (mem_din_gdb),
    .mem_din_dump     (mem_din_dump),
    .mem_din_ref      (mem_din_ref),
    .mem_din_mb0      (mem_din_mb0),
    .mem_din_mb1      (mem_din_mb1),
    .mem_din_evt      (mem_din_evt),
    .mem_dout_lsa     (mem_dout_lsa),
    .mem_dout_lsb     (mem_dout_lsb),
    .mem_dout_gda     (mem_dout_gda),
    .mem_dout_gdb     (mem_dout_gdb),
    .mem_dout_dump    (mem_dout_dump),
    .mem_dout_ref     (mem_dout_ref),
    .mem_dout_mb0     (mem_dout_mb0),
    .mem_dout_mb1     (mem_dout_mb1),
    .mem_dout_evt     (mem_dout_evt),
    .mem_poison       ({mem_poison[4], mem_poison[5], mem_poison[3:0]}),
    .mem_dout_address ({mem_dout_address[5*8 +: 8], mem_dout_address[0 +: 32]})
  );

  // MEMORY BIST
  logic        mbist_start;
  logic        mbist_set_core_reset;
  logic        mbist_busy;
  logic [8:0]  mbist_done;
  logic [8:0]  mbist_fail;
  logic        mbist_finished;
  logic [8:0]  bist_en;
  logic [8:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [8:0]  bist_fail;

  mbist_ctrl u_mbist (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .start          (mbist_start),
    .set_core_reset (mbist_set_core_reset),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .finished       (mbist_finished),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // SRAM MACROS
  sram_wrapper #(.WIDTH(64), .KEEP_ADDRESS(1)) u_loop_state_a (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[0]), .wen (mem_wen[0]), .ren (mem_ren[0]), .addr (mem_addr[0*8 +: 8]), .check (mem_check[0]),
    .din (mem_din_lsa), .dout (mem_dout_lsa), .dout_poison (mem_poison[0]),
    .dout_address (mem_dout_address[0*8 +: 8]), .command_error (command_error[0]),
    .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[0])
  );

  sram_wrapper #(.WIDTH(64), .KEEP_ADDRESS(1)) u_loop_state_b (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[1]), .wen (mem_wen[1]), .ren (mem_ren[1]), .addr (mem_addr[1*8 +: 8]), .check (mem_check[1]),
    .din (mem_din_lsb), .dout (mem_dout_lsb), .dout_poison (mem_poison[1]),
    .dout_address (mem_dout_address[1*8 +: 8]), .command_error (command_error[1]),
    .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[1])
  );

  sram_wrapper #(.WIDTH(64), .KEEP_ADDRESS(1)) u_golden_a (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[2]), .wen (mem_wen[2]), .ren (mem_ren[2]), .addr (mem_addr[2*8 +: 8]), .check (mem_check[2]),
    .din (mem_din_gda), .dout (mem_dout_gda), .dout_poison (mem_poison[2]),
    .dout_address (mem_dout_address[2*8 +: 8]), .command_error (command_error[2]),
    .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[2])
  );

  sram_wrapper #(.WIDTH(64), .KEEP_ADDRESS(1)) u_golden_b (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[3]), .wen (mem_wen[3]), .ren (mem_ren[3]), .addr (mem_addr[3*8 +: 8]), .check (mem_check[3]),
    .din (mem_din_gdb), .dout (mem_dout_gdb), .dout_poison (mem_poison[3]),
    .dout_address (mem_dout_address[3*8 +: 8]), .command_error (command_error[3]),
    .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[3])
  );

  sram_wrapper #(.WIDTH(64), .KEEP_ADDRESS(0)) u_dump_mem (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[4]), .wen (mem_wen[4]), .ren (mem_ren[4]), .addr (mem_addr[4*8 +: 8]), .check (mem_check[4]),
    .din (mem_din_dump), .dout (mem_dout_dump), .dout_poison (mem_poison[4]),
    .dout_address (mem_dout_address[4*8 +: 8]), .command_error (command_error[4]),
    .bist_en (bist_en[4]), .bist_men (bist_men[4]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[4])
  );

  sram_wrapper #(.WIDTH(32), .KEEP_ADDRESS(1)) u_ref_state (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[5]), .wen (mem_wen[5]), .ren (mem_ren[5]), .addr (mem_addr[5*8 +: 8]), .check (mem_check[5]),
    .din (mem_din_ref), .dout (mem_dout_ref), .dout_poison (mem_poison[5]),
    .dout_address (mem_dout_address[5*8 +: 8]), .command_error (command_error[5]),
    .bist_en (bist_en[5]), .bist_men (bist_men[5]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[5])
  );

  sram_wrapper #(.WIDTH(32), .KEEP_ADDRESS(0)) u_meas_bank0 (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[6]), .wen (mem_wen[6]), .ren (mem_ren[6]), .addr (mem_addr[6*8 +: 8]), .check (mem_check[6]),
    .din (mem_din_mb0), .dout (mem_dout_mb0), .dout_poison (mem_poison[6]),
    .dout_address (mem_dout_address[6*8 +: 8]), .command_error (command_error[6]),
    .bist_en (bist_en[6]), .bist_men (bist_men[6]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[6])
  );

  sram_wrapper #(.WIDTH(32), .KEEP_ADDRESS(0)) u_meas_bank1 (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[7]), .wen (mem_wen[7]), .ren (mem_ren[7]), .addr (mem_addr[7*8 +: 8]), .check (mem_check[7]),
    .din (mem_din_mb1), .dout (mem_dout_mb1), .dout_poison (mem_poison[7]),
    .dout_address (mem_dout_address[7*8 +: 8]), .command_error (command_error[7]),
    .bist_en (bist_en[7]), .bist_men (bist_men[7]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[7])
  );

  sram_wrapper #(.WIDTH(16), .KEEP_ADDRESS(0)) u_event_log (
    .clk (clk_core), .rst_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .men (mem_men[8]), .wen (mem_wen[8]), .ren (mem_ren[8]), .addr (mem_addr[8*8 +: 8]), .check (mem_check[8]),
    .din (mem_din_evt), .dout (mem_dout_evt), .dout_poison (mem_poison[8]),
    .dout_address (mem_dout_address[8*8 +: 8]), .command_error (command_error[8]),
    .bist_en (bist_en[8]), .bist_men (bist_men[8]), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bist_fail[8])
  );

  // HOST INTERFACE
  logic        req_valid;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;

  spi_target u_spi (
    .clk_spi    (clk_spi_mux),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata)
  );

  host_regs #(
    .NUM_CHANNELS (N)
  ) u_regs (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .rsp_valid            (rsp_valid),
    .rsp_rdata            (rsp_rdata),
    .core_reset           (core_reset),
    .sample_reset         (sample_reset),
    .rst_dp_n             (rst_dp_n),
    .rst_samp_n           (rst_samp_n),
    .scrub_enable         (scrub_enable),
    .scrub_interval       (scrub_interval),
    .gain_carrier_1       (gain_carrier_1),
    .gain_carrier_2       (gain_carrier_2),
    .gain_code_1          (gain_code_1),
    .gain_code_2          (gain_code_2),
    .disc_shift_carrier   (disc_shift_carrier),
    .disc_shift_code      (disc_shift_code),
    .ref_shift_carrier_1  (ref_shift_carrier_1),
    .ref_shift_carrier_2  (ref_shift_carrier_2),
    .ref_shift_code_1     (ref_shift_code_1),
    .ref_shift_code_2     (ref_shift_code_2),
    .bound_carrier        (bound_carrier),
    .bound_code           (bound_code),
    .inject_armed         (inject_armed),
    .inject_macro         (inject_macro),
    .inject_addr          (inject_addr),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_double        (inject_double),
    .inject_done          (inject_done),
    .meas_period          (meas_period),
    .meas_done            (meas_done),
    .newest_bank          (newest_bank),
    .meas_count           (meas_count),
    .epoch_count          (epoch_count),
    .agc_level            (agc_level),
    .agc_send             (agc_send),
    .mag_count            (mag_count),
    .ch_enable            (ch_enable),
    .ch_fe_sel            (ch_fe_sel),
    .ch_prn               (ch_prn),
    .ch_code_epoch        (ch_code_epoch),
    .ch_int_length        (ch_int_length),
    .ch_code_init         (ch_code_init),
    .carrier_center       (carrier_center),
    .code_center          (code_center),
    .start_req            (start_req),
    .ch_running           (ch_running),
    .ch_start_pending     (ch_start_pending),
    .ch_rate_carrier      (ch_rate_carrier),
    .ch_rate_code         (ch_rate_code),
    .host_mem_req         (host_mem_req),
    .host_mem_macro       (host_mem_macro),
    .host_mem_addr        (host_mem_addr),
    .host_mem_half        (host_mem_half),
    .host_mem_ack         (host_mem_ack),
    .host_mem_rdata       (host_mem_rdata),
    .fill_done            (fill_done),
    .pop_req              (pop_req),
    .pop_ack              (pop_ack),
    .pop_data             (pop_data),
    .event_count          (event_count),
    .event_dropped        (event_dropped),
    .event_logged         (event_logged),
    .mbist_start          (mbist_start),
    .mbist_set_core_reset (mbist_set_core_reset),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_finished       (mbist_finished),
    .update_done          (update_done),
    .update_cycles_valid  (update_cycles_valid),
    .update_cycles        (update_cycles),
    .dump_to_rate_valid   (dump_to_rate_valid),
    .dump_to_rate_cycles  (dump_to_rate_cycles),
    .overrun_pulse        (overrun_pulse),
    .lost_length          (lost_length),
    .reload_pulse         (reload_pulse),
    .uncorrectable        (eng_uncorrectable | store_uncorrectable),
    .rate_late            (|rate_late),
    .command_error        (command_error),
    .irq                  (irq),
    .fault                (fault)
  );

endmodule
