// Host register file with counters, interrupt and fault outputs.
module host_regs #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [14:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       rsp_valid,
  output logic [31:0]                rsp_rdata,
  output logic                       core_reset,
  output logic                       sample_reset,
  input  logic                       rst_dp_n,
  input  logic                       rst_samp_n,
  output logic                       scrub_enable,
  output logic [15:0]                scrub_interval,
  output logic [17:0]                gain_carrier_1,
  output logic [17:0]                gain_carrier_2,
  output logic [17:0]                gain_code_1,
  output logic [17:0]                gain_code_2,
  output logic [4:0]                 disc_shift_carrier,
  output logic [4:0]                 disc_shift_code,
  output logic [4:0]                 ref_shift_carrier_1,
  output logic [4:0]                 ref_shift_carrier_2,
  output logic [4:0]                 ref_shift_code_1,
  output logic [4:0]                 ref_shift_code_2,
  output logic [30:0]                bound_carrier,
  output logic [30:0]                bound_code,
  output logic                       inject_armed,
  output logic [3:0]                 inject_macro,
  output logic [7:0]                 inject_addr,
  output logic [5:0]                 inject_bit_a,
  output logic [5:0]                 inject_bit_b,
  output logic                       inject_double,
  input  logic                       inject_done,
  output logic [7:0]                 meas_period,
  input  logic                       meas_done,
  input  logic                       newest_bank,
  input  logic [23:0]                meas_count,
  input  logic [31:0]                epoch_count,
  output logic [31:0]                agc_level,
  output logic                       agc_send,
  input  logic [63:0]                mag_count,
  output logic [NUM_CHANNELS-1:0]    ch_enable,
  output logic [2*NUM_CHANNELS-1:0]  ch_fe_sel,
  output logic [5*NUM_CHANNELS-1:0]  ch_prn,
  output logic [NUM_CHANNELS-1:0]    ch_code_epoch,
  output logic [14*NUM_CHANNELS-1:0] ch_int_length,
  output logic [31*NUM_CHANNELS-1:0] ch_code_init,
  output logic [32*NUM_CHANNELS-1:0] carrier_center,
  output logic [32*NUM_CHANNELS-1:0] code_center,
  output logic [NUM_CHANNELS-1:0]    start_req,
  input  logic [NUM_CHANNELS-1:0]    ch_running,
  input  logic [NUM_CHANNELS-1:0]    ch_start_pending,
  input  logic [32*NUM_CHANNELS-1:0] ch_rate_carrier,
  input  logic [32*NUM_CHANNELS-1:0] ch_rate_code,
  output logic                       host_mem_req,
  output logic [3:0]                 host_mem_macro,
  output logic [7:0]                 host_mem_addr,
  output logic                       host_mem_half,
  input  logic                       host_mem_ack,
  input  logic [31:0]                host_mem_rdata,
  input  logic                       fill_done,
  output logic                       pop_req,
  input  logic                       pop_ack,
  input  logic [16:0]                pop_data,
  input  logic [8:0]                 event_count,
  input  logic [15:0]                event_dropped,
  input  logic                       event_logged,
  output logic                       mbist_start,
  input  logic                       mbist_set_core_reset,
  input  logic                       mbist_busy,
  input  logic [8:0]                 mbist_done,
  input  logic [8:0]                 mbist_fail,
  input  logic                       mbist_finished,
  input  logic                       update_done,
  input  logic                       update_cycles_valid,
  input  logic [7:0]                 update_cycles,
  input  logic                       dump_to_rate_valid,
  input  logic [7:0]                 dump_to_rate_cycles,
  input  logic                       overrun_pulse,
  input  logic [13:0]                lost_length,
  input  logic                       reload_pulse,
  input  logic                       uncorrectable,
  input  logic                       rate_late,
  input  logic [9:0]                 command_error,
  output logic                       irq,
  output logic                       fault
);

  localparam int N = NUM_CHANNELS;
  localparam logic [31:0] CHIP_ID = 32'h50A7_0000 + N;
  localparam logic [13:0] LENGTH_MIN = 14'((24000 * N + 8145) / 8146);
  localparam logic [13:0] LENGTH_MAX = 14'd16368;

  // REGISTER MAP
  localparam logic [14:0] ADDR_ID             = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL        = 15'h0001;
  localparam logic [14:0] ADDR_STATUS         = 15'h0002;
  localparam logic [14:0] ADDR_IRQ_STATUS     = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_ENABLE     = 15'h0004;
  localparam logic [14:0] ADDR_FAULT_STATUS   = 15'h0005;
  localparam logic [14:0] ADDR_MBIST_CONTROL  = 15'h0006;
  localparam logic [14:0] ADDR_MBIST_STATUS   = 15'h0007;
  localparam logic [14:0] ADDR_GAIN_CARRIER_1 = 15'h0008;
  localparam logic [14:0] ADDR_GAIN_CARRIER_2 = 15'h0009;
  localparam logic [14:0] ADDR_GAIN_CODE_1    = 15'h000A;
  localparam logic [14:0] ADDR_GAIN_CODE_2    = 15'h000B;
  localparam logic [14:0] ADDR_DISC_SHIFT     = 15'h000C;
  localparam logic [14:0] ADDR_REF_SHIFT      = 15'h000D;
  localparam logic [14:0] ADDR_BOUND_CARRIER  = 15'h000E;
  localparam logic [14:0] ADDR_BOUND_CODE     = 15'h000F;
  localparam logic [14:0] ADDR_SCRUB_INTERVAL = 15'h0010;
  localparam logic [14:0] ADDR_ERROR_INJECT   = 15'h0011;
  localparam logic [14:0] ADDR_MEAS_PERIOD    = 15'h0012;
  localparam logic [14:0] ADDR_MEAS_STATUS    = 15'h0013;
  localparam logic [14:0] ADDR_AGC_LEVEL      = 15'h0014;
  localparam logic [14:0] ADDR_MAG_COUNT_01   = 15'h0015;
  localparam logic [14:0] ADDR_MAG_COUNT_23   = 15'h0016;
  localparam logic [14:0] ADDR_EVENT_COUNT    = 15'h0017;
  localparam logic [14:0] ADDR_EVENT_POP      = 15'h0018;
  localparam logic [14:0] ADDR_EPOCH_COUNT    = 15'h0019;
  localparam logic [14:0] ADDR_UPDATE_COUNT   = 15'h0020;
  localparam logic [14:0] ADDR_UPDATE_CYCLES  = 15'h0021;
  localparam logic [14:0] ADDR_DUMP_TO_RATE   = 15'h0022;
  localparam logic [14:0] ADDR_LOST_SAMPLES   = 15'h0023;
  localparam logic [14:0] ADDR_OVERRUN_COUNT  = 15'h0024;
  localparam logic [14:0] ADDR_RELOAD_COUNT   = 15'h0025;
  localparam logic [14:0] ADDR_COUNTER_CLEAR  = 15'h0026;
  localparam logic [14:0] ADDR_COMMAND_ERRORS = 15'h0027;

  localparam logic [3:0] OFFSET_CONTROL        = 4'h0;
  localparam logic [3:0] OFFSET_START          = 4'h1;
  localparam logic [3:0] OFFSET_INT_LENGTH     = 4'h2;
  localparam logic [3:0] OFFSET_CARRIER_CENTER = 4'h3;
  localparam logic [3:0] OFFSET_CODE_CENTER    = 4'h4;
  localparam logic [3:0] OFFSET_CODE_INIT      = 4'h5;
  localparam logic [3:0] OFFSET_CARRIER_RATE   = 4'h6;
  localparam logic [3:0] OFFSET_CODE_RATE      = 4'h7;
  localparam logic [3:0] OFFSET_STATUS         = 4'h8;

  // GATES IN RESET
  // Every clock gate stays open while its bank is in reset. The clear needs no clock in silicon,
  // but a simulation that starts with the reset already low has no edge on it, and a closed bank
  // would keep its initial value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // REQUEST DECODE
  logic        write_request;
  logic        read_request;
  logic        channel_space;
  logic [3:0]  channel_index;
  logic [3:0]  channel_offset;
  logic        window_space;
  logic [3:0]  window_macro;
  logic        window_blocked;
  logic        global_write;

  assign write_request  = req_valid & req_write;
  assign read_request   = req_valid & ~req_write;
  assign channel_space  = (req_addr[14:8] == 7'h01);
  assign channel_index  = req_addr[7:4];
  assign channel_offset = req_addr[3:0];
  assign global_write   = write_request & (req_addr[14:8] == 7'h00);

  // The window runs from 0x1000 to 0x21FF, so macro 8 is the only one above 0x1FFF.
  assign window_space   = (req_addr[14:12] == 3'b001) | (req_addr[14:9] == 6'b010000);
  assign window_macro   = req_addr[13] ? 4'd8 : {1'b0, req_addr[11:9]};
  assign window_blocked = ~fill_done | mbist_busy | core_reset;

  // SAMPLE DOMAIN RESET
  logic sample_running;
  logic sample_running_last;
  logic sample_release;

  sync_2ff u_sample_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_samp_n),
    .q     (sample_running)
  );

  assign sample_release = sample_running & ~sample_running_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_running_last <= 1'b0;
    end else begin
      sample_running_last <= sample_running;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset   <= 1'b0;
      sample_reset <= 1'b0;
      scrub_enable <= 1'b0;
    end else begin
      if (global_write && req_addr == ADDR_CONTROL) begin
        core_reset   <= req_wdata[0] | mbist_busy;
        sample_reset <= req_wdata[1];
        scrub_enable <= req_wdata[2];
      end
      if (mbist_set_core_reset) begin
        core_reset <= 1'b1;
      end
    end
  end

  // IRQ AND FAULT STATUS
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] fault_status;
  logic [3:0] irq_set;
  logic [3:0] fault_set;
  logic [3:0] irq_clear;
  logic [3:0] fault_clear;
  logic       fill_done_last;
  logic [9:0] command_error_q;

  assign irq_set     = {fill_done & ~fill_done_last, mbist_finished, event_logged, meas_done};
  assign fault_set   = {|command_error_q, rate_late, mbist_finished & (|mbist_fail), uncorrectable};
  assign irq_clear   = (global_write && req_addr == ADDR_IRQ_STATUS) ? req_wdata[3:0] : 4'd0;
  assign fault_clear = (global_write && req_addr == ADDR_FAULT_STATUS) ? req_wdata[3:0] : 4'd0;

  // A status bit set in the same cycle as its clear stays set, so no event is missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done_last <= 1'b0;
      irq_status     <= 4'd0;
      fault_status   <= 4'd0;
      irq_enable     <= 4'd0;
      irq            <= 1'b0;
      fault          <= 1'b0;
    end else begin
      fill_done_last <= fill_done;
      irq_status     <= (irq_status & ~irq_clear) | irq_set;
      fault_status   <= (fault_status & ~fault_clear) | fault_set;
      if (global_write && req_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= req_wdata[3:0];
      end
      irq            <= |(irq_status & irq_enable);
      fault          <= |fault_status;
    end
  end

  // MBIST START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= global_write & (req_addr == ADDR_MBIST_CONTROL) & req_wdata[0] & ~mbist_busy;
    end
  end

  // LOOP SETTINGS
  // Each wide setting has a gate of its own, opened by the write to its address.
  logic clk_gain_carrier_1;
  logic clk_gain_carrier_2;
  logic clk_gain_code_1;
  logic clk_gain_code_2;
  logic clk_ref_shift;
  logic clk_bound_carrier;
  logic clk_bound_code;
  logic clk_scrub_interval;

  clock_gate u_gain_carrier_1_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_GAIN_CARRIER_1)),
    .test_enable (scan_en),
    .clk_gated   (clk_gain_carrier_1)
  );

  clock_gate u_gain_carrier_2_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_GAIN_CARRIER_2)),
    .test_enable (scan_en),
    .clk_gated   (clk_gain_carrier_2)
  );

  clock_gate u_gain_code_1_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_GAIN_CODE_1)),
    .test_enable (scan_en),
    .clk_gated   (clk_gain_code_1)
  );

  clock_gate u_gain_code_2_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_GAIN_CODE_2)),
    .test_enable (scan_en),
    .clk_gated   (clk_gain_code_2)
  );

  clock_gate u_ref_shift_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_REF_SHIFT)),
    .test_enable (scan_en),
    .clk_gated   (clk_ref_shift)
  );

  clock_gate u_bound_carrier_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_BOUND_CARRIER)),
    .test_enable (scan_en),
    .clk_gated   (clk_bound_carrier)
  );

  clock_gate u_bound_code_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_BOUND_CODE)),
    .test_enable (scan_en),
    .clk_gated   (clk_bound_code)
  );

  clock_gate u_scrub_interval_gate (
    .clk         (clk),
    .enable      (in_reset | global_write & (req_addr == ADDR_SCRUB_INTERVAL)),
    .test_enable (scan_en),
    .clk_gated   (clk_scrub_interval)
  );

  always_ff @(posedge clk_gain_carrier_1 or negedge rst_n) begin
    if (!rst_n) begin
      gain_carrier_1 <= 18'd0;
    end else begin
      gain_carrier_1 <= req_wdata[17:0];
    end
  end

  always_ff @(posedge clk_gain_carrier_2 or negedge rst_n) begin
    if (!rst_n) begin
      gain_carrier_2 <= 18'd0;
    end else begin
      gain_carrier_2 <= req_wdata[17:0];
    end
  end

  always_ff @(posedge clk_gain_code_1 or negedge rst_n) begin
    if (!rst_n) begin
      gain_code_1 <= 18'd0;
    end else begin
      gain_code_1 <= req_wdata[17:0];
    end
  end

  always_ff @(posedge clk_gain_code_2 or negedge rst_n) begin
    if (!rst_n) begin
      gain_code_2 <= 18'd0;
    end else begin
      gain_code_2 <= req_wdata[17:0];
    end
  end

  always_ff @(posedge clk_ref_shift or negedge rst_n) begin
    if (!rst_n) begin
      ref_shift_carrier_1 <= 5'd0;
      ref_shift_carrier_2 <= 5'd0;
      ref_shift_code_1    <= 5'd0;
      ref_shift_code_2    <= 5'd0;
    end else begin
      ref_shift_carrier_1 <= req_wdata[4:0];
      ref_shift_carrier_2 <= req_wdata[12:8];
      ref_shift_code_1    <= req_wdata[20:16];
      ref_shift_code_2    <= req_wdata[28:24];
    end
  end

  always_ff @(posedge clk_bound_carrier or negedge rst_n) begin
    if (!rst_n) begin
      bound_carrier <= 31'h7FFF_FFFF;
    end else begin
      bound_carrier <= req_wdata[30:0];
    end
  end

  always_ff @(posedge clk_bound_code or negedge rst_n) begin
    if (!rst_n) begin
      bound_code <= 31'h7FFF_FFFF;
    end else begin
      bound_code <= req_wdata[30:0];
    end
  end

  always_ff @(posedge clk_scrub_interval or negedge rst_n) begin
    if (!rst_n) begin
      scrub_interval <= 16'h0100;
    end else begin
      scrub_interval <= req_wdata[15:0];
    end
  end

  // The two narrow settings stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_shift_carrier <= 5'd0;
      disc_shift_code    <= 5'd0;
      meas_period        <= 8'd0;
    end else if (global_write) begin
      if (req_addr == ADDR_DISC_SHIFT) begin
        disc_shift_carrier <= req_wdata[4:0];
        disc_shift_code    <= req_wdata[12:8];
      end
      if (req_addr == ADDR_MEAS_PERIOD) begin
        meas_period <= req_wdata[7:0];
      end
    end
  end

  // ERROR INJECTION
  logic inject_write;
  logic clk_inject;

  assign inject_write = global_write & (req_addr == ADDR_ERROR_INJECT);

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (in_reset | inject_write),
    .test_enable (scan_en),
    .clk_gated   (clk_inject)
  );

  always_ff @(posedge clk_inject or negedge rst_n) begin
    if (!rst_n) begin
      inject_bit_a  <= 6'd0;
      inject_bit_b  <= 6'd0;
      inject_double <= 1'b0;
      inject_macro  <= 4'd0;
      inject_addr   <= 8'd0;
    end else begin
      inject_bit_a  <= req_wdata[5:0];
      inject_bit_b  <= req_wdata[13:8];
      inject_double <= req_wdata[14];
      inject_macro  <= req_wdata[19:16];
      inject_addr   <= req_wdata[27:20];
    end
  end

  // A new arming write wins over the completion of the previous injection.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_write) begin
      inject_armed <= req_wdata[31];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // AGC
  // The levels are sent again whenever the sample domain leaves reset.
  logic agc_write;
  logic clk_agc;

  assign agc_write = global_write & (req_addr == ADDR_AGC_LEVEL);

  clock_gate u_agc_gate (
    .clk         (clk),
    .enable      (in_reset | agc_write),
    .test_enable (scan_en),
    .clk_gated   (clk_agc)
  );

  always_ff @(posedge clk_agc or negedge rst_n) begin
    if (!rst_n) begin
      agc_level <= 32'd0;
    end else begin
      agc_level <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_send <= 1'b0;
    end else begin
      agc_send <= agc_write | sample_release;
    end
  end

  // COUNTERS
  logic        counter_clear;
  logic        counter_clear_q;
  logic [31:0] update_count;
  logic [7:0]  update_cycles_max;
  logic [7:0]  dump_to_rate_max;
  logic [31:0] lost_samples;
  logic [31:0] overrun_count;
  logic [31:0] reload_count;
  logic [15:0] command_errors;

  assign counter_clear = ~rst_dp_n | (global_write & (req_addr == ADDR_COUNTER_CLEAR));

  // Counter inputs are registered on arrival because they come from the far side of the core. The clear is delayed with them, so it still wins over a change in its own cycle.
  logic        update_done_q;
  logic        update_cycles_valid_q;
  logic [7:0]  update_cycles_q;
  logic        dump_to_rate_valid_q;
  logic [7:0]  dump_to_rate_cycles_q;
  logic        overrun_pulse_q;
  logic [13:0] lost_length_q;
  logic        reload_pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_error_q       <= 10'd0;
      counter_clear_q       <= 1'b1;
      update_done_q         <= 1'b0;
      update_cycles_valid_q <= 1'b0;
      update_cycles_q       <= 8'd0;
      dump_to_rate_valid_q  <= 1'b0;
      dump_to_rate_cycles_q <= 8'd0;
      overrun_pulse_q       <= 1'b0;
      lost_length_q         <= 14'd0;
      reload_pulse_q        <= 1'b0;
    end else begin
      command_error_q       <= command_error;
      counter_clear_q       <= counter_clear;
      update_done_q         <= update_done;
      update_cycles_valid_q <= update_cycles_valid;
      update_cycles_q       <= update_cycles;
      dump_to_rate_valid_q  <= dump_to_rate_valid;
      dump_to_rate_cycles_q <= dump_to_rate_cycles;
      overrun_pulse_q       <= overrun_pulse;
      lost_length_q         <= lost_length;
      reload_pulse_q        <= reload_pulse;
    end
  end

  // Every counter bank runs on its own event or on the clear, which comes out of reset high.
  logic clk_update_count;
  logic clk_overrun_count;
  logic clk_reload_count;

  clock_gate u_update_count_gate (
    .clk         (clk),
    .enable      (in_reset | counter_clear_q | update_done_q),
    .test_enable (scan_en),
    .clk_gated   (clk_update_count)
  );

  clock_gate u_overrun_count_gate (
    .clk         (clk),
    .enable      (in_reset | counter_clear_q | overrun_pulse_q),
    .test_enable (scan_en),
    .clk_gated   (clk_overrun_count)
  );

  clock_gate u_reload_count_gate (
    .clk         (clk),
    .enable      (in_reset | counter_clear_q | reload_pulse_q),
    .test_enable (scan_en),
    .clk_gated   (clk_reload_count)
  );

  always_ff @(posedge clk_update_count or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= 32'd0;
    end else if (counter_clear_q) begin
      update_count <= 32'd0;
    end else begin
      update_count <= update_count + 32'd1;
    end
  end

  always_ff @(posedge clk_overrun_count or negedge rst_n) begin
    if (!rst_n) begin
      lost_samples  <= 32'd0;
      overrun_count <= 32'd0;
    end else if (counter_clear_q) begin
      lost_samples  <= 32'd0;
      overrun_count <= 32'd0;
    end else begin
      lost_samples  <= lost_samples + {18'd0, lost_length_q};
      overrun_count <= overrun_count + 32'd1;
    end
  end

  always_ff @(posedge clk_reload_count or negedge rst_n) begin
    if (!rst_n) begin
      reload_count <= 32'd0;
    end else if (counter_clear_q) begin
      reload_count <= 32'd0;
    end else begin
      reload_count <= reload_count + 32'd1;
    end
  end

  // BLOCKED COMMANDS
  // Several wrappers can block in one cycle, so the count adds them all and saturates.
  logic [3:0]  command_error_sum;
  logic [16:0] command_errors_next;

  always_comb begin
    command_error_sum = 4'd0;
    for (int i = 0; i < 10; i++) begin
      command_error_sum = command_error_sum + 4'(command_error_q[i]);
    end
  end

  assign command_errors_next = {1'b0, command_errors} + {13'd0, command_error_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_errors <= 16'd0;
    end else if (counter_clear_q) begin
      command_errors <= 16'd0;
    end else if (command_error_q != 10'd0) begin
      command_errors <= command_errors_next[16] ? 16'hFFFF : command_errors_next[15:0];
    end
  end

  // The maximums see a valid every channel update and stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles_max <= 8'd0;
      dump_to_rate_max  <= 8'd0;
    end else if (counter_clear_q) begin
      update_cycles_max <= 8'd0;
      dump_to_rate_max  <= 8'd0;
    end else begin
      if (update_cycles_valid_q && update_cycles_q > update_cycles_max) begin
        update_cycles_max <= update_cycles_q;
      end
      if (dump_to_rate_valid_q && dump_to_rate_cycles_q > dump_to_rate_max) begin
        dump_to_rate_max <= dump_to_rate_cycles_q;
      end
    end
  end

  // CHANNEL SETTINGS
  logic [31:0] length_written;
  logic [13:0] length_clamped;
  logic [N-1:0] channel_write;

  assign length_written = req_wdata;
  assign length_clamped = (length_written < 32'(LENGTH_MIN)) ? LENGTH_MIN
                        : (length_written > 32'(LENGTH_MAX)) ? LENGTH_MAX
                        : length_written[13:0];

  for (genvar c = 0; c < N; c++) begin : gen_channel
    assign channel_write[c] = write_request & channel_space & (channel_index == 4'(c));

    // Enables drop while the datapath is held in reset, so no channel restarts by itself.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_enable[c]        <= 1'b0;
        ch_fe_sel[2*c +: 2] <= 2'd0;
        ch_prn[5*c +: 5]    <= 5'd0;
        ch_code_epoch[c]    <= 1'b0;
      end else if (channel_write[c] && channel_offset == OFFSET_CONTROL) begin
        ch_enable[c]        <= req_wdata[0] & ~core_reset;
        ch_fe_sel[2*c +: 2] <= req_wdata[2:1];
        ch_prn[5*c +: 5]    <= req_wdata[7:3];
        ch_code_epoch[c]    <= req_wdata[8];
      end else if (core_reset) begin
        ch_enable[c]        <= 1'b0;
      end
    end

    // SETTING BANKS
    logic clk_int_length;
    logic clk_carrier_center;
    logic clk_code_center;
    logic clk_code_init;

    clock_gate u_int_length_gate (
      .clk         (clk),
      .enable      (in_reset | channel_write[c] & (channel_offset == OFFSET_INT_LENGTH)),
      .test_enable (scan_en),
      .clk_gated   (clk_int_length)
    );

    clock_gate u_carrier_center_gate (
      .clk         (clk),
      .enable      (in_reset | channel_write[c] & (channel_offset == OFFSET_CARRIER_CENTER)),
      .test_enable (scan_en),
      .clk_gated   (clk_carrier_center)
    );

    clock_gate u_code_center_gate (
      .clk         (clk),
      .enable      (in_reset | channel_write[c] & (channel_offset == OFFSET_CODE_CENTER)),
      .test_enable (scan_en),
      .clk_gated   (clk_code_center)
    );

    clock_gate u_code_init_gate (
      .clk         (clk),
      .enable      (in_reset | channel_write[c] & (channel_offset == OFFSET_CODE_INIT)),
      .test_enable (scan_en),
      .clk_gated   (clk_code_init)
    );

    always_ff @(posedge clk_int_length or negedge rst_n) begin
      if (!rst_n) begin
        ch_int_length[14*c +: 14] <= LENGTH_MIN;
      end else begin
        ch_int_length[14*c +: 14] <= length_clamped;
      end
    end

    always_ff @(posedge clk_carrier_center or negedge rst_n) begin
      if (!rst_n) begin
        carrier_center[32*c +: 32] <= 32'd0;
      end else begin
        carrier_center[32*c +: 32] <= req_wdata;
      end
    end

    always_ff @(posedge clk_code_center or negedge rst_n) begin
      if (!rst_n) begin
        code_center[32*c +: 32] <= 32'd0;
      end else begin
        code_center[32*c +: 32] <= req_wdata;
      end
    end

    always_ff @(posedge clk_code_init or negedge rst_n) begin
      if (!rst_n) begin
        ch_code_init[31*c +: 31] <= 31'd0;
      end else begin
        ch_code_init[31*c +: 31] <= req_wdata[30:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_req[c] <= 1'b0;
      end else begin
        start_req[c] <= channel_write[c] & (channel_offset == OFFSET_START) & req_wdata[0];
      end
    end
  end

  // READ ADDRESS STAGE
  // A plain register read takes three cycles, so that the channel words are selected in groups that sit near their channels.
  localparam int GROUPS = (N + 3) / 4;

  logic        read_plain;
  logic        read_address_valid;
  logic        read_channel_space;
  logic [3:0]  read_channel_index;
  logic [3:0]  read_channel_offset;
  logic        read_global_space;
  logic [5:0]  read_global_address;

  logic clk_read_address;

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (in_reset | read_plain),
    .test_enable (scan_en),
    .clk_gated   (clk_read_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= read_plain;
    end
  end

  always_ff @(posedge clk_read_address or negedge rst_n) begin
    if (!rst_n) begin
      read_channel_space  <= 1'b0;
      read_channel_index  <= 4'd0;
      read_channel_offset <= 4'd0;
      read_global_space   <= 1'b0;
      read_global_address <= 6'd0;
    end else begin
      read_channel_space  <= channel_space;
      read_channel_index  <= channel_index;
      read_channel_offset <= channel_offset;
      read_global_space   <= (req_addr[14:6] == 9'd0);
      read_global_address <= req_addr[5:0];
    end
  end

  // CHANNEL READ DATA
  logic [31:0] channel_read [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      channel_read[c] = 32'd0;
    end
    for (int c = 0; c < N; c++) begin
      case (read_channel_offset)
        OFFSET_CONTROL:        channel_read[c] = {23'd0, ch_code_epoch[c], ch_prn[5*c +: 5], ch_fe_sel[2*c +: 2], ch_enable[c]};
        OFFSET_INT_LENGTH:     channel_read[c] = {18'd0, ch_int_length[14*c +: 14]};
        OFFSET_CARRIER_CENTER: channel_read[c] = carrier_center[32*c +: 32];
        OFFSET_CODE_CENTER:    channel_read[c] = code_center[32*c +: 32];
        OFFSET_CODE_INIT:      channel_read[c] = {1'b0, ch_code_init[31*c +: 31]};
        OFFSET_CARRIER_RATE:   channel_read[c] = ch_rate_carrier[32*c +: 32];
        OFFSET_CODE_RATE:      channel_read[c] = ch_rate_code[32*c +: 32];
        OFFSET_STATUS:         channel_read[c] = {30'd0, ch_start_pending[c], ch_running[c]};
        default:               channel_read[c] = 32'd0;
      endcase
    end
  end

  // GLOBAL READ DATA
  // ID bits [15:8] come from tie cells that a metal-only change can rewire.
  logic [7:0]  revision;
  logic [31:0] global_read;

  metal_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    case (read_global_address)
      ADDR_ID[5:0]:             global_read = {CHIP_ID[31:16], revision, CHIP_ID[7:0]};
      ADDR_CONTROL[5:0]:        global_read = {29'd0, scrub_enable, sample_reset, core_reset};
      ADDR_STATUS[5:0]:         global_read = {28'd0, ~sample_running, ~rst_dp_n, mbist_busy, fill_done};
      ADDR_IRQ_STATUS[5:0]:     global_read = {28'd0, irq_status};
      ADDR_IRQ_ENABLE[5:0]:     global_read = {28'd0, irq_enable};
      ADDR_FAULT_STATUS[5:0]:   global_read = {28'd0, fault_status};
      ADDR_MBIST_STATUS[5:0]:   global_read = {mbist_busy, 6'd0, mbist_fail & mbist_done, 7'd0, mbist_done};
      ADDR_GAIN_CARRIER_1[5:0]: global_read = {14'd0, gain_carrier_1};
      ADDR_GAIN_CARRIER_2[5:0]: global_read = {14'd0, gain_carrier_2};
      ADDR_GAIN_CODE_1[5:0]:    global_read = {14'd0, gain_code_1};
      ADDR_GAIN_CODE_2[5:0]:    global_read = {14'd0, gain_code_2};
      ADDR_DISC_SHIFT[5:0]:     global_read = {19'd0, disc_shift_code, 3'd0, disc_shift_carrier};
      ADDR_REF_SHIFT[5:0]:      global_read = {3'd0, ref_shift_code_2, 3'd0, ref_shift_code_1, 3'd0, ref_shift_carrier_2, 3'd0, ref_shift_carrier_1};
      ADDR_BOUND_CARRIER[5:0]:  global_read = {1'b0, bound_carrier};
      ADDR_BOUND_CODE[5:0]:     global_read = {1'b0, bound_code};
      ADDR_SCRUB_INTERVAL[5:0]: global_read = {16'd0, scrub_interval};
      ADDR_ERROR_INJECT[5:0]:   global_read = {inject_armed, 3'd0, inject_addr, inject_macro, 1'b0, inject_double, inject_bit_b, 2'd0, inject_bit_a};
      ADDR_MEAS_PERIOD[5:0]:    global_read = {24'd0, meas_period};
      ADDR_MEAS_STATUS[5:0]:    global_read = {meas_count, 7'd0, newest_bank};
      ADDR_AGC_LEVEL[5:0]:      global_read = agc_level;
      ADDR_MAG_COUNT_01[5:0]:   global_read = mag_count[31:0];
      ADDR_MAG_COUNT_23[5:0]:   global_read = mag_count[63:32];
      ADDR_EVENT_COUNT[5:0]:    global_read = {event_dropped, 7'd0, event_count};
      ADDR_EPOCH_COUNT[5:0]:    global_read = epoch_count;
      ADDR_UPDATE_COUNT[5:0]:   global_read = update_count;
      ADDR_UPDATE_CYCLES[5:0]:  global_read = {24'd0, update_cycles_max};
      ADDR_DUMP_TO_RATE[5:0]:   global_read = {24'd0, dump_to_rate_max};
      ADDR_LOST_SAMPLES[5:0]:   global_read = lost_samples;
      ADDR_OVERRUN_COUNT[5:0]:  global_read = overrun_count;
      ADDR_RELOAD_COUNT[5:0]:   global_read = reload_count;
      ADDR_COMMAND_ERRORS[5:0]: global_read = {16'd0, command_errors};
      default:                  global_read = 32'd0;
    endcase
  end

  // READ GROUP STAGE
  logic              read_group_valid;
  logic [31:0]       group_word [GROUPS];
  logic [31:0]       global_word;
  logic              group_channel_space;
  logic [1:0]        group_select;

  logic clk_read_group;

  clock_gate u_read_group_gate (
    .clk         (clk),
    .enable      (in_reset | read_address_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_read_group)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group_valid <= 1'b0;
    end else begin
      read_group_valid <= read_address_valid;
    end
  end

  always_ff @(posedge clk_read_group or negedge rst_n) begin
    if (!rst_n) begin
      group_channel_space <= 1'b0;
      group_select        <= 2'd0;
      global_word         <= 32'd0;
      for (int g = 0; g < GROUPS; g++) begin
        group_word[g] <= 32'd0;
      end
    end else begin
      group_channel_space <= read_channel_space;
      group_select        <= read_channel_index[3:2];
      global_word         <= read_global_space ? global_read : 32'd0;
      for (int g = 0; g < GROUPS; g++) begin
        group_word[g] <= channel_read[4*g + int'(read_channel_index[1:0])];
      end
    end
  end

  logic [31:0] group_word_all [4];
  logic [31:0] read_data;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_word_all[g] = 32'd0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_word_all[g] = group_word[g];
    end
  end

  assign read_data = group_channel_space ? group_word_all[group_select] : global_word;

  // RESPONSE
  logic        window_read;
  logic        pop_read;
  logic        window_wait;
  logic        pop_wait;
  logic        wait_abort;

  assign window_read = read_request & window_space & ~window_blocked;
  assign pop_read    = read_request & (req_addr == ADDR_EVENT_POP) & rst_dp_n;
  assign read_plain  = read_request & ~window_read & ~pop_read;

  // A wait ends with 0 if the datapath drops into reset, because its answer can no longer come.
  assign wait_abort  = (window_wait | pop_wait) & ~rst_dp_n;

  // The response word loads only in a cycle that answers, which is also when rsp_valid rises.
  logic        response_load;
  logic [31:0] response_word;
  logic        clk_response;

  assign response_load = wait_abort
                       | (window_wait & host_mem_ack)
                       | (pop_wait & pop_ack)
                       | write_request
                       | read_group_valid;

  always_comb begin
    if (wait_abort) begin
      response_word = 32'd0;
    end else if (window_wait && host_mem_ack) begin
      response_word = host_mem_rdata;
    end else if (pop_wait && pop_ack) begin
      response_word = {15'd0, pop_data};
    end else if (write_request) begin
      response_word = 32'd0;
    end else begin
      response_word = read_data;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (in_reset | response_load),
    .test_enable (scan_en),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait    <= 1'b0;
      pop_wait       <= 1'b0;
      host_mem_req   <= 1'b0;
      host_mem_macro <= 4'd0;
      host_mem_addr  <= 8'd0;
      host_mem_half  <= 1'b0;
      pop_req        <= 1'b0;
      rsp_valid      <= 1'b0;
    end else begin
      host_mem_req <= window_read;
      pop_req      <= pop_read;
      rsp_valid    <= response_load;
      if (window_read) begin
        window_wait    <= 1'b1;
        host_mem_macro <= window_macro;
        host_mem_addr  <= req_addr[8:1];
        host_mem_half  <= req_addr[0];
      end
      if (pop_read) begin
        pop_wait <= 1'b1;
      end
      if (wait_abort) begin
        window_wait <= 1'b0;
        pop_wait    <= 1'b0;
      end else if (window_wait && host_mem_ack) begin
        window_wait <= 1'b0;
      end else if (pop_wait && pop_ack) begin
        pop_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_response or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= 32'd0;
    end else begin
      rsp_rdata <= response_word;
    end
  end

endmodule
