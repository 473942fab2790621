`timescale 1ns/1ps

module paprika_tb;

  import paprika_tb_pkg::*;

  localparam realtime SAMPLE_PERIOD = 61.09;
  localparam realtime MICROSECOND = 1000.0;

  // CLOCKS
  realtime core_period = 7.5;
  logic    clk_core = 1'b0;
  logic    clk_samp = 1'b0;
  bit      samp_stop;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.3);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The sample clock starts 17.7 ns in, so its edges drift across clk_core and clk_spi.
  initial begin
    #(17.7);
    forever begin
      while (samp_stop || samples.finished)
        #(SAMPLE_PERIOD);
      #(SAMPLE_PERIOD / 2.0);
      clk_samp = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      clk_samp = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = 6'b000000;
  wire  [3:0] fe_i_sign;
  wire  [3:0] fe_i_mag;
  wire  [3:0] fe_q_sign;
  wire  [3:0] fe_q_mag;
  wire  [3:0] fe_agc;
  wire        epoch;
  wire        clk_spi;
  wire        spi_cs_n;
  wire        spi_mosi;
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

  paprika_spi_host host (
    .spi_clk  (clk_spi),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  paprika_sample_driver samples (
    .clk_samp  (clk_samp),
    .epoch     (epoch),
    .fe_agc    (fe_agc),
    .fe_i_sign (fe_i_sign),
    .fe_i_mag  (fe_i_mag),
    .fe_q_sign (fe_q_sign),
    .fe_q_mag  (fe_q_mag)
  );

  // CHECKS
  string test;
  int    failures;
  int    pin_errors;
  string pin_message;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL %s: %s (at %0.1f ns)", test, message, $realtime);
    end
  endtask

  bit    upset_run;   // a run that blocks memory commands on purpose

  task automatic finish_run();
    logic [31:0] blocked;
    if (!upset_run) begin
      host.read(REG_COMMAND_ERRORS, blocked);
      check(blocked == 0, $sformatf("COMMAND_ERRORS %0d at the end of the run", blocked));
    end
    check(host.miso_errors == 0, $sformatf("spi_miso high in %0d frames where it must be 0",
                                           host.miso_errors));
    check(samples.epoch_errors == 0, $sformatf("%0d epoch errors, last: %s",
                                               samples.epoch_errors, samples.epoch_message));
    check(pin_errors == 0, $sformatf("%0d pin errors, first: %s", pin_errors, pin_message));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test, failures);
    $finish;
  endtask

  // PIN MONITORS
  // Outputs must be known once reset has acted, held low while rst_n is low, and spi_miso must
  // stay low while spi_cs_n is high. Nothing is judged in the first 50 ns. From a random start
  // a register whose reset was already low at time 0 sees no edge on it and keeps its value
  // until the first edge of its clock, and clk_samp first rises at 48 ns.
  localparam realtime POWER_UP = 50.0;
  bit    reset_seen;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge clk_core) begin
    if (reset_seen && $realtime > POWER_UP && !scan_flush) begin
      if ($isunknown({fe_agc, epoch, spi_miso, irq, fault})) begin
        pin_errors++;
        if (pin_errors == 1)
          $sformat(pin_message, "unknown output at %0.1f ns", $realtime);
      end
      if (!rst_n && ({fe_agc, epoch, spi_miso, irq, fault} != '0)) begin
        pin_errors++;
        if (pin_errors == 1)
          $sformat(pin_message, "output high in rst_n at %0.1f ns", $realtime);
      end
      if (spi_cs_n && spi_miso !== 1'b0) begin
        pin_errors++;
        if (pin_errors == 1)
          $sformat(pin_message, "spi_miso high with spi_cs_n high at %0.1f ns", $realtime);
      end
    end
  end

  // REGISTER ACCESS
  task automatic write_reg(input logic [14:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read_reg(input logic [14:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    host.read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name,
                    address, data, value, mask));
  endtask

  task automatic read_window(input int macro, input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    host.read(window_address(macro, word, 0), low);
    high = '0;
    if (macro != MACRO_REF_STATE && macro != MACRO_MEAS_BANK0 && macro != MACRO_MEAS_BANK1
        && macro != MACRO_EVENT_LOG)
      host.read(window_address(macro, word, 1), high);
    data = {high, low};
  endtask

  task automatic wait_time(input realtime duration);
    #(duration);
  endtask

  // RESET AND FILL
  // The first fall of rst_n comes with test_mode high, so that it also clears the SPI shifter.
  // The shifter's reset is low from time 0 while spi_cs_n is high, so a random start would
  // otherwise see no edge on it. In silicon that reset is level-sensitive and needs no edge.
  task automatic power_up();
    test_mode = 1'b1;
    #(0.2);
    rst_n = 1'b0;
    #(0.3);
    test_mode = 1'b0;
  endtask

  // Asserts rst_n for `length` ns and keeps spi_cs_n high for 100 ns after the release.
  task automatic chip_reset(input realtime length);
    samples.expect_restart();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    host.last_rise = $realtime;
  endtask

  // The bench is built for NUM_CHANNELS, so a chip of another size stops the run here. A wrong
  // metal revision fails the run but lets it go on, so that the checks after it still run on an
  // older release.
  task automatic check_id(input string when);
    logic [31:0] id;
    read_reg(REG_ID, id);
    check(id == ID_VALUE, $sformatf("ID 0x%08h %s, the bench expects 0x%08h (%0d channels)", id,
                                    when, ID_VALUE, NUM_CHANNELS));
    if ({id[31:16], id[7:0]} != {ID_VALUE[31:16], ID_VALUE[7:0]})
      finish_run();
  endtask

  task automatic wait_fill(input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    check(status[0], $sformatf("fill not done %s (STATUS 0x%08h)", when, status));
  endtask

  // WATCHDOG
  realtime watchdog_limit = 8.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_limit)
      #(10.0 * MICROSECOND);
    $display("BENCH FAIL %s: watchdog at %0.1f us", test, $realtime / MICROSECOND);
    $finish;
  end

  // CASE FILES
  typedef struct {
    int          sample;
    logic [14:0] address;
    logic [31:0] data;
  } timed_write_t;

  typedef struct {
    int          record;
    int          word;
    logic [31:0] data;
  } meas_word_t;

  typedef struct {
    int          macro;
    int          address;
    logic [63:0] data;
  } mem_word_t;

  logic [14:0]  setup_address [$];
  logic [31:0]  setup_data [$];
  timed_write_t timed_writes [$];
  meas_word_t   meas_words [$];
  logic [14:0]  final_address [$];
  logic [31:0]  final_value [$];
  mem_word_t    mem_words [$];
  logic [15:0]  expected_events [$];
  bit           expect_no_events;
  bit           events_ordered;
  int           case_length;

  function automatic bit skipped(string line);
    string key;
    if ($sscanf(line, "%s", key) != 1)
      return 1'b1;
    return key.len() == 0 || key[0] == "#" || key[0] == "/";
  endfunction

  task automatic read_setup(input string path, output bit found);
    int          handle;
    string       line;
    string       key;
    int          sample;
    logic [31:0] address;
    logic [31:0] data;
    timed_write_t timed;
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found)
      return;
    while ($fgets(line, handle) != 0) begin
      if (skipped(line))
        continue;
      void'($sscanf(line, "%s", key));
      if (key == "at") begin
        check($sscanf(line, "at %d %h %h", sample, address, data) == 3,
              {"bad timed write in setup: ", line});
        timed.sample = sample;
        timed.address = address[14:0];
        timed.data = data;
        timed_writes.push_back(timed);
      end else begin
        check($sscanf(line, "%h %h", address, data) == 2, {"bad write in setup: ", line});
        setup_address.push_back(address[14:0]);
        setup_data.push_back(data);
      end
    end
    $fclose(handle);
  endtask

  task automatic read_expect(input string path, output bit found);
    int          handle;
    string       line;
    string       key;
    int          record;
    int          word;
    int          macro;
    logic [31:0] address;
    logic [31:0] data;
    logic [63:0] stored;
    meas_word_t  meas;
    mem_word_t   mem;
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found)
      return;
    case_length = 0;
    while ($fgets(line, handle) != 0) begin
      if (skipped(line))
        continue;
      void'($sscanf(line, "%s", key));
      if (key == "length") begin
        void'($sscanf(line, "length %d", case_length));
      end else if (key == "meas") begin
        check($sscanf(line, "meas %d %d %h", record, word, data) == 3, {"bad meas line: ", line});
        meas.record = record;
        meas.word = word;
        meas.data = data;
        meas_words.push_back(meas);
      end else if (key == "mem") begin
        check($sscanf(line, "mem %d %d %h", macro, word, stored) == 3, {"bad mem line: ", line});
        mem.macro = macro;
        mem.address = word;
        mem.data = stored;
        mem_words.push_back(mem);
      end else if (key == "reg") begin
        check($sscanf(line, "reg %h %h", address, data) == 2, {"bad reg line: ", line});
        final_address.push_back(address[14:0]);
        final_value.push_back(data);
      end else if (key == "event") begin
        check($sscanf(line, "event %h", data) == 1, {"bad event line: ", line});
        expected_events.push_back(data[15:0]);
      end else if (key == "noevents") begin
        expect_no_events = 1'b1;
      end else if (key == "ordered") begin
        events_ordered = 1'b1;
      end else begin
        check(1'b0, {"unknown line in expect: ", line});
      end
    end
    $fclose(handle);
    check(case_length > 0 && case_length <= samples.CAPACITY,
          $sformatf("case length %0d out of range", case_length));
  endtask

  // EVENT LOG
  task automatic pop_events(output logic [15:0] events [$]);
    logic [31:0] data;
    events = {};
    for (int pops = 0; pops < 300; pops++) begin
      read_reg(REG_EVENT_POP, data);
      if (!data[16])
        break;
      check(^data[15:0] == 1'b0, $sformatf("event 0x%04h has odd parity", data[15:0]));
      events.push_back(data[15:0]);
    end
  endtask

  task automatic compare_events(input logic [15:0] seen [$], input logic [15:0] wanted [$]);
    logic [15:0] missing [$];
    int index [$];
    missing = {};
    foreach (wanted[i]) begin
      index = seen.find_first_index(value) with (value == wanted[i]);
      if (index.size() == 0)
        missing.push_back(wanted[i]);
      else
        seen.delete(index[0]);
    end
    foreach (missing[i])
      check(1'b0, $sformatf("event 0x%04h expected but not logged", missing[i]));
    foreach (seen[i])
      check(1'b0, $sformatf("event 0x%04h logged but not expected", seen[i]));
  endtask

  // A log that only one source fills must give its events back in exactly the listed order.
  task automatic compare_event_order(input logic [15:0] seen [$], input logic [15:0] wanted [$]);
    int mismatches;
    mismatches = 0;
    check(seen.size() == wanted.size(), $sformatf("%0d events popped, expected %0d in order",
                                                  seen.size(), wanted.size()));
    for (int i = 0; i < seen.size() && i < wanted.size(); i++) begin
      if (seen[i] != wanted[i]) begin
        mismatches++;
        if (mismatches <= 4)
          check(1'b0, $sformatf("event %0d popped as 0x%04h, expected 0x%04h", i, seen[i],
                                wanted[i]));
      end
    end
    check(mismatches <= 4, $sformatf("%0d events out of order in all", mismatches));
  endtask

  // STORED WORDS
  // The full stored word of every listed address, read through the window after the idle time.
  task automatic compare_memories();
    logic [63:0] word;
    int mismatches;
    mismatches = 0;
    foreach (mem_words[i]) begin
      read_window(mem_words[i].macro, mem_words[i].address, word);
      if (word != mem_words[i].data) begin
        mismatches++;
        if (mismatches <= 8)
          check(1'b0, $sformatf("macro %0d word %0d reads 0x%016h, expected 0x%016h",
                                mem_words[i].macro, mem_words[i].address, word,
                                mem_words[i].data));
      end
    end
    check(mismatches <= 8, $sformatf("%0d stored words differ in all", mismatches));
  endtask

  // IRQ AND FAULT PINS
  // Compares the pins with the registers, then clears every status bit and compares again.
  task automatic check_irq_fault(input string when);
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    logic [31:0] fault_status;
    read_reg(REG_IRQ_STATUS, irq_status);
    read_reg(REG_IRQ_ENABLE, irq_enable);
    read_reg(REG_FAULT_STATUS, fault_status);
    check(irq === |(irq_status[3:0] & irq_enable[3:0]),
          $sformatf("irq %b with IRQ_STATUS 0x%h and IRQ_ENABLE 0x%h %s", irq, irq_status,
                    irq_enable, when));
    check(fault === |fault_status[3:0],
          $sformatf("fault %b with FAULT_STATUS 0x%h %s", fault, fault_status, when));
    write_reg(REG_IRQ_ENABLE, 32'hF);
    wait_time(0.2 * MICROSECOND);
    check(irq === |irq_status[3:0], $sformatf("irq %b after enabling all with IRQ_STATUS 0x%h %s",
                                              irq, irq_status, when));
    write_reg(REG_IRQ_STATUS, 32'hF);
    write_reg(REG_FAULT_STATUS, 32'hF);
    read_reg(REG_IRQ_STATUS, irq_status);
    read_reg(REG_FAULT_STATUS, fault_status);
    check(irq === |irq_status[3:0], $sformatf("irq %b after W1C with IRQ_STATUS 0x%h %s", irq,
                                              irq_status, when));
    check(fault === |fault_status[3:0], $sformatf("fault %b after W1C with FAULT_STATUS 0x%h %s",
                                                  fault, fault_status, when));
    write_reg(REG_IRQ_ENABLE, irq_enable);
  endtask

  // CASE REPLAY
  int      status_count;
  bit      status_bank;
  realtime status_time = -1.0e9;

  task automatic poll_meas_status();
    logic [31:0] data;
    read_reg(REG_MEAS_STATUS, data);
    status_count = int'(data[31:8]);
    status_bank = data[0];
    status_time = $realtime;
  endtask

  // Reads one expected word of a measurement record, or reports the record as lost.
  task automatic read_meas_word(input meas_word_t meas);
    logic [31:0] data;
    int bank;
    if (status_count > meas.record + 1) begin
      check(1'b0, $sformatf("record %0d overwritten before word %0d was read (count %0d)",
                            meas.record, meas.word, status_count));
      return;
    end
    bank = (status_count == meas.record) ? int'(status_bank) : int'(!status_bank);
    read_reg(window_address(MACRO_MEAS_BANK0 + bank, meas.word, 0), data);
    check(data == meas.data, $sformatf("record %0d word %0d reads 0x%08h, expected 0x%08h",
                                       meas.record, meas.word, data, meas.data));
  endtask

  task automatic replay_case(input string name);
    string       folder;
    bit          found_setup;
    bit          found_expect;
    int          timed_index;
    int          meas_index;
    logic [31:0] data;
    logic [15:0] events [$];

    folder = {"tests/cases/", name, "/"};
    read_setup({folder, "setup.txt"}, found_setup);
    read_expect({folder, "expect.txt"}, found_expect);
    check(found_setup && found_expect && case_length > 0,
          {"case files missing or empty in ", folder});
    if (!(found_setup && found_expect && case_length > 0))
      finish_run();
    watchdog_limit = case_length * SAMPLE_PERIOD + 5000.0 * MICROSECOND;
    samples.load({folder, "samples.hex"}, case_length);

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");

    // setup writes, all before sample 16,368
    foreach (setup_address[i])
      write_reg(setup_address[i], setup_data[i]);
    check(samples.driven < EPOCH_SAMPLES - 2,
          $sformatf("setup ended at sample %0d, after the second flag", samples.driven));

    // samples, timed writes and records
    timed_index = 0;
    meas_index = 0;
    forever begin
      if (timed_index < timed_writes.size()
          && samples.started && samples.driven >= timed_writes[timed_index].sample) begin
        write_reg(timed_writes[timed_index].address, timed_writes[timed_index].data);
        timed_index++;
      end else if (meas_index < meas_words.size()
                   && status_count >= meas_words[meas_index].record
                   && $realtime - status_time < 200.0 * MICROSECOND) begin
        read_meas_word(meas_words[meas_index]);
        meas_index++;
      end else if (meas_index < meas_words.size()
                   && $realtime - status_time > 20.0 * MICROSECOND) begin
        poll_meas_status();
      end else if (samples.finished) begin
        break;
      end else begin
        wait_time(1.0 * MICROSECOND);
      end
    end
    check(timed_index == timed_writes.size(), "timed writes left after the last sample");

    // idle, then the records that are still due
    samp_stop = 1'b1;
    wait_time(20.0 * MICROSECOND);
    poll_meas_status();
    while (meas_index < meas_words.size()) begin
      if (status_count < meas_words[meas_index].record) begin
        check(1'b0, $sformatf("record %0d never written (MEAS_STATUS count %0d)",
                              meas_words[meas_index].record, status_count));
        meas_index++;
      end else begin
        read_meas_word(meas_words[meas_index]);
        meas_index++;
      end
    end

    // registers, stored words, then events
    foreach (final_address[i])
      expect_reg(final_address[i], final_value[i], 32'hFFFF_FFFF, "final register");
    compare_memories();
    if (expected_events.size() > 0 || expect_no_events) begin
      read_reg(REG_EVENT_COUNT, data);
      check(int'(data[8:0]) == expected_events.size(),
            $sformatf("EVENT_COUNT shows %0d waiting, expected %0d", data[8:0],
                      expected_events.size()));
      pop_events(events);
      if (events_ordered)
        compare_event_order(events, expected_events);
      else
        compare_events(events, expected_events);
      expect_reg(REG_EVENT_COUNT, 0, 32'h0000_01FF, "EVENT_COUNT after popping every event");
    end

    if (name == "workload")
      report_workload();
    expect_reg(REG_COMMAND_ERRORS, 0, 32'hFFFF_FFFF, "COMMAND_ERRORS after the case");
    check_irq_fault("after the case");

    // no dump or update follows in the idle time, so every cleared counter stays 0
    write_reg(REG_COUNTER_CLEAR, 32'h1);
    for (int a = int'(REG_UPDATE_COUNT); a <= int'(REG_COMMAND_ERRORS); a++)
      if (a != int'(REG_COUNTER_CLEAR))
        expect_reg(15'(a), 0, 32'hFFFF_FFFF, "counter after COUNTER_CLEAR in the idle time");
  endtask

  task automatic report_workload();
    logic [31:0] update_cycles;
    logic [31:0] dump_to_rate;
    logic [31:0] lost_samples;
    read_reg(REG_UPDATE_CYCLES, update_cycles);
    read_reg(REG_DUMP_TO_RATE, dump_to_rate);
    read_reg(REG_LOST_SAMPLES, lost_samples);
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE dump_to_rate_cycles %0d", dump_to_rate);
    $display("FIGURE lost_samples %0d", lost_samples);
    check(update_cycles > 0 && update_cycles <= 24,
          $sformatf("UPDATE_CYCLES %0d, expected 1 to 24", update_cycles));
    check(dump_to_rate > 0 && dump_to_rate <= 32,
          $sformatf("DUMP_TO_RATE %0d, expected 1 to 32", dump_to_rate));

    // The engine sees a dump 4 cycles after dump_valid and loads the rates one cycle before the
    // update ends, so the two figures differ by exactly 3.
    check(dump_to_rate == update_cycles + 3,
          $sformatf("DUMP_TO_RATE %0d with UPDATE_CYCLES %0d, expected UPDATE_CYCLES + 3",
                    dump_to_rate, update_cycles));
    check(lost_samples == 0, $sformatf("LOST_SAMPLES %0d", lost_samples));
  endtask

  // CHANNEL TRAFFIC
  // Gains of 0 keep every rate at its centre value, so the NCO state at a measurement epoch
  // follows from the number of samples alone.
  logic [31:0] center [NUM_CHANNELS];
  logic [31:0] code_center [NUM_CHANNELS];
  logic [31:0] code_init [NUM_CHANNELS];
  logic [31:0] control_word [NUM_CHANNELS];

  function automatic logic [31:0] channel_control(int channel, int front_end, int prn,
                                                  bit code_epoch);
    return {23'b0, code_epoch, 5'(prn - 1), 2'(front_end), 1'b1};
  endfunction

  task automatic configure_channel(input int channel, input int front_end, input int prn,
                                   input int length, input logic [31:0] carrier,
                                   input logic [31:0] code, input int index);
    control_word[channel] = channel_control(channel, front_end, prn, length == 0);
    center[channel] = carrier;
    code_center[channel] = code;
    code_init[channel] = {1'b0, 10'h3FF, 10'h3FF, 11'(index)};
    write_reg(channel_address(channel, CH_CONTROL), control_word[channel]);
    if (length > 0)
      write_reg(channel_address(channel, CH_INT_LENGTH), length);
    write_reg(channel_address(channel, CH_CARRIER_CENTER), carrier);
    write_reg(channel_address(channel, CH_CODE_CENTER), code);
    write_reg(channel_address(channel, CH_CODE_INIT), code_init[channel]);
  endtask

  // Channel c listens to front end c mod 4 with its own PRN, Doppler and code offset.
  task automatic configure_channels(input int count, input int length);
    for (int c = 0; c < count; c++)
      configure_channel(c, c % 4, c + 1, length, 32'h4000_0000 + 32'(c * 1_048_573),
                        32'h2000_0000 + 32'(c * 12_345), 2 * (c * 151 % 1023));
  endtask

  task automatic start_channels(input int count);
    for (int c = 0; c < count; c++) begin
      write_reg(channel_address(c, CH_CONTROL), control_word[c]);
      write_reg(channel_address(c, CH_START), 32'h1);
    end
  endtask

  task automatic zero_gains();
    write_reg(REG_GAIN_CARRIER_1, 0);
    write_reg(REG_GAIN_CARRIER_2, 0);
    write_reg(REG_GAIN_CODE_1, 0);
    write_reg(REG_GAIN_CODE_2, 0);
    write_reg(REG_BOUND_CARRIER, 32'h7FFF_FFFF);
    write_reg(REG_BOUND_CODE, 32'h7FFF_FFFF);
  endtask

  // SAMPLE DOMAIN
  // Sets SAMPLE_RESET for exactly one write. epoch and fe_agc must stay low from five sample
  // periods after the first write to the end of the second, and the restarted epoch counter
  // must flag the first captured sample within eight sample periods of the release.
  bit sample_reset_window;

  always @(negedge clk_samp)
    if (sample_reset_window && (epoch || fe_agc != 4'b0000))
      check(1'b0, $sformatf("epoch %b fe_agc %b during SAMPLE_RESET", epoch, fe_agc));

  // A negative `phase` releases as soon as possible, else `phase` ns after a clk_samp edge.
  task automatic sample_reset_pulse(input logic [31:0] control, input realtime phase);
    int epochs_before;
    realtime released;
    realtime release_edge;
    samples.expect_restart();
    write_reg(REG_CONTROL, control | SAMPLE_RESET);
    release_edge = 0.0;
    if (phase >= 0.0) begin
      @(posedge clk_samp);
      release_edge = $realtime + host.last_edge_offset(48) + 300.0 + phase;
    end
    fork
      begin
        #(5.0 * SAMPLE_PERIOD);
        sample_reset_window = 1'b1;
      end
    join_none
    epochs_before = samples.epochs;
    host.write_at(REG_CONTROL, control & ~SAMPLE_RESET, release_edge);
    sample_reset_window = 1'b0;
    released = $realtime;
    check(samples.epochs == epochs_before, "epoch pulse while SAMPLE_RESET was set");
    while (samples.epochs == epochs_before && $realtime - released < 8.0 * SAMPLE_PERIOD)
      @(negedge clk_samp);
    check(samples.epochs == epochs_before + 1,
          "no epoch within eight sample periods of the SAMPLE_RESET release");
  endtask

  // After a level change or a sample reset, the last 256 AGC bits of front end k must hold
  // exactly byte k of the level as ones.
  task automatic check_agc(input logic [31:0] level, input string when);
    samples.clear_agc();
    wait (samples.agc_samples >= 256 + 12);
    for (int k = 0; k < 4; k++)
      check(samples.agc_ones(k) == int'(level[8 * k +: 8]),
            $sformatf("fe_agc[%0d] has %0d ones in 256 samples, level %0d, %s", k,
                      samples.agc_ones(k), level[8 * k +: 8], when));
  endtask

  // Counts EPOCH_COUNT against the epoch pulses seen on the pin since `pin_base`.
  task automatic check_epoch_count(input int pin_base, input int count_base, input string when);
    logic [31:0] data;
    read_reg(REG_EPOCH_COUNT, data);
    check(int'(data) == count_base + samples.epochs - pin_base,
          $sformatf("EPOCH_COUNT %0d, expected %0d, %s", data,
                    count_base + samples.epochs - pin_base, when));
  endtask

  // MEASUREMENT SNAPSHOTS
  // Checks the newest record after a measurement epoch at which `count` channels had
  // correlated exactly `taken` samples at constant rates.
  task automatic check_snapshots(input int count, input int taken, input string when);
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] carrier_total;
    logic [63:0] code_total;
    logic [31:0] expected [4];
    int          index;
    int          bank;
    longint      steps;
    read_reg(REG_MEAS_STATUS, status);
    bank = MACRO_MEAS_BANK0 + int'(status[0]);
    for (int c = 0; c < count; c++) begin
      carrier_total = 64'(taken) * 64'(center[c]);
      code_total = 64'(taken) * 64'(code_center[c]);
      steps = longint'(code_total[63:32]) + longint'(code_init[c][10:0]);
      index = int'(steps % 2046);
      expected[0] = with_parity31(carrier_total[31:1]);
      expected[1] = with_parity31(code_total[31:1]);
      expected[2] = with_parity31({20'(steps / 2046), 11'(index)});
      expected[3] = with_parity31(carrier_total[62:32]);
      for (int w = 0; w < 4; w++) begin
        read_reg(window_address(bank, 4 * c + w, 0), data);
        check(data == expected[w], $sformatf("channel %0d record word %0d reads 0x%08h, expected 0x%08h, %s",
                                             c, w, data, expected[w], when));
      end
    end
  endtask

  // MAG_COUNT against the driver's count of the last complete epoch.
  task automatic check_mag_counts(input string when);
    logic [31:0] low;
    logic [31:0] high;
    check(samples.last_mag_valid, {"no complete epoch to compare MAG_COUNT with, ", when});
    read_reg(REG_MAG_COUNT_01, low);
    read_reg(REG_MAG_COUNT_23, high);
    check(low == {16'(samples.last_mag[1]), 16'(samples.last_mag[0])}
          && high == {16'(samples.last_mag[3]), 16'(samples.last_mag[2])},
          $sformatf("MAG_COUNT 0x%08h 0x%08h, expected %0d %0d %0d %0d, %s", low, high,
                    samples.last_mag[0], samples.last_mag[1], samples.last_mag[2],
                    samples.last_mag[3], when));
  endtask

  // Capture time of the next flagged sample, from the last epoch pulse on the pin.
  function automatic realtime next_flag_capture();
    return samples.last_epoch_time - SAMPLE_PERIOD / 2.0 + EPOCH_SAMPLES * SAMPLE_PERIOD;
  endfunction

  // RUN SPI
  typedef struct {
    logic [14:0] address;
    logic [31:0] mask;
    string       name;
  } register_t;

  register_t writable [$] = '{
    '{REG_IRQ_ENABLE,     32'h0000_000F, "IRQ_ENABLE"},
    '{REG_GAIN_CARRIER_1, 32'h0003_FFFF, "GAIN_CARRIER_1"},
    '{REG_GAIN_CARRIER_2, 32'h0003_FFFF, "GAIN_CARRIER_2"},
    '{REG_GAIN_CODE_1,    32'h0003_FFFF, "GAIN_CODE_1"},
    '{REG_GAIN_CODE_2,    32'h0003_FFFF, "GAIN_CODE_2"},
    '{REG_DISC_SHIFT,     32'h0000_1F1F, "DISC_SHIFT"},
    '{REG_REF_SHIFT,      32'h1F1F_1F1F, "REF_SHIFT"},
    '{REG_BOUND_CARRIER,  32'h7FFF_FFFF, "BOUND_CARRIER"},
    '{REG_BOUND_CODE,     32'h7FFF_FFFF, "BOUND_CODE"},
    '{REG_SCRUB_INTERVAL, 32'h0000_FFFF, "SCRUB_INTERVAL"},
    '{REG_ERROR_INJECT,   32'h8FFF_7F3F, "ERROR_INJECT"},
    '{REG_MEAS_PERIOD,    32'h0000_00FF, "MEAS_PERIOD"},
    '{REG_AGC_LEVEL,      32'hFFFF_FFFF, "AGC_LEVEL"}
  };

  register_t reset_values [$] = '{
    '{REG_ID,             ID_VALUE,      "ID"},
    '{REG_CONTROL,        32'h0000_0000, "CONTROL"},
    '{REG_IRQ_ENABLE,     32'h0000_0000, "IRQ_ENABLE"},
    '{REG_FAULT_STATUS,   32'h0000_0000, "FAULT_STATUS"},
    '{REG_MBIST_STATUS,   32'h0000_0000, "MBIST_STATUS"},
    '{REG_GAIN_CARRIER_1, 32'h0000_0000, "GAIN_CARRIER_1"},
    '{REG_GAIN_CODE_2,    32'h0000_0000, "GAIN_CODE_2"},
    '{REG_REF_SHIFT,      32'h0000_0000, "REF_SHIFT"},
    '{REG_BOUND_CARRIER,  32'h7FFF_FFFF, "BOUND_CARRIER"},
    '{REG_BOUND_CODE,     32'h7FFF_FFFF, "BOUND_CODE"},
    '{REG_SCRUB_INTERVAL, 32'h0000_0100, "SCRUB_INTERVAL"},
    '{REG_ERROR_INJECT,   32'h0000_0000, "ERROR_INJECT"},
    '{REG_MEAS_PERIOD,    32'h0000_0000, "MEAS_PERIOD"},
    '{REG_MEAS_STATUS,    32'h0000_0000, "MEAS_STATUS"},
    '{REG_AGC_LEVEL,      32'h0000_0000, "AGC_LEVEL"},
    '{REG_EVENT_COUNT,    32'h0000_0000, "EVENT_COUNT"},
    '{REG_UPDATE_COUNT,   32'h0000_0000, "UPDATE_COUNT"},
    '{REG_RELOAD_COUNT,   32'h0000_0000, "RELOAD_COUNT"},
    '{REG_COMMAND_ERRORS, 32'h0000_0000, "COMMAND_ERRORS"}
  };

  task automatic check_reset_values(input string when);
    foreach (reset_values[i])
      expect_reg(reset_values[i].address, reset_values[i].mask, 32'hFFFF_FFFF,
                 {reset_values[i].name, " ", when});
  endtask

  // Every writable register with all ones and with a random pattern, then back to its old value.
  task automatic write_read_all();
    logic [31:0] old_value [$];
    logic [31:0] pattern [$];
    logic [31:0] data;
    int          index;
    foreach (writable[i]) begin
      read_reg(writable[i].address, data);
      old_value.push_back(data);
      write_reg(writable[i].address, 32'hFFFF_FFFF);
      expect_reg(writable[i].address, writable[i].mask, 32'hFFFF_FFFF,
                 {writable[i].name, " after writing all ones"});
    end
    foreach (writable[i]) begin
      pattern.push_back($urandom);
      write_reg(writable[i].address, pattern[i]);
    end
    foreach (writable[i])
      expect_reg(writable[i].address, pattern[i] & writable[i].mask, 32'hFFFF_FFFF,
                 {writable[i].name, " after writing a pattern"});
    foreach (writable[i])
      write_reg(writable[i].address, old_value[i]);

    // channel registers, each written before any is read back
    pattern = {};
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int offset = 0; offset < 6; offset++) begin
        if (offset == int'(CH_START) || offset == int'(CH_INT_LENGTH))
          continue;
        pattern.push_back($urandom & ~32'h1);
        write_reg(channel_address(c, 4'(offset)), pattern[pattern.size() - 1]);
      end
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int offset = 0; offset < 6; offset++) begin
        if (offset == int'(CH_START) || offset == int'(CH_INT_LENGTH))
          continue;
        index = 4 * c + (offset == 0 ? 0 : offset - 2);
        expect_reg(channel_address(c, 4'(offset)),
                   pattern[index] & (offset == 0 ? 32'h0000_01FF : offset == 5 ? 32'h7FFF_FFFF
                                                                 : 32'hFFFF_FFFF),
                   32'hFFFF_FFFF, $sformatf("channel %0d register %0d", c, offset));
      end
    for (int c = 0; c < NUM_CHANNELS; c++)
      write_reg(channel_address(c, CH_CONTROL), 0);
  endtask

  task automatic check_int_length();
    int written [7] = '{0, MIN_LENGTH - 1, MIN_LENGTH, MIN_LENGTH + 1, 1000, 16368, 16383};
    int stored [7] = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH, MIN_LENGTH + 1, 1000, 16368, 16368};
    for (int i = 0; i < 7; i++) begin
      write_reg(channel_address(5, CH_INT_LENGTH), written[i]);
      expect_reg(channel_address(5, CH_INT_LENGTH), stored[i], 32'hFFFF_FFFF,
                 $sformatf("INT_LENGTH after writing %0d", written[i]));
    end
    write_reg(channel_address(5, CH_INT_LENGTH), 32'hFFFF_FFFF);
    expect_reg(channel_address(5, CH_INT_LENGTH), 16368, 32'hFFFF_FFFF,
               "INT_LENGTH after writing all ones");
  endtask

  // A write cut short makes no request, and bits past the 48th edge are ignored.
  task automatic check_frame_lengths();
    logic [63:0] sampled;
    write_reg(REG_GAIN_CODE_1, 32'h0000_1234);
    host.raw({1'b0, REG_GAIN_CODE_1, 32'h0000_0777, 16'h0000}, 47, sampled);
    expect_reg(REG_GAIN_CODE_1, 32'h0000_1234, 32'hFFFF_FFFF, "GAIN_CODE_1 after a 47-bit frame");
    host.raw({1'b0, REG_GAIN_CODE_1, 32'h0000_0555, 16'hFFFF}, 64, sampled);
    expect_reg(REG_GAIN_CODE_1, 32'h0000_0555, 32'hFFFF_FFFF, "GAIN_CODE_1 after a 64-bit frame");
    host.raw({1'b1, REG_ID, 8'h00, 32'h0000_0000, 8'hFF}, 64, sampled);
    check(sampled[39:8] == ID_VALUE && sampled[63:40] == '0,
          $sformatf("64-bit read of ID gives 0x%016h", sampled));
    host.raw({1'b1, REG_ID, 8'h00, 8'h00, 32'h0}, 20, sampled);
    check(sampled[19:0] == '0, "spi_miso high in a read frame cut after 20 bits");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cut read frame");
    write_reg(REG_GAIN_CODE_1, 0);
  endtask

  // Unused addresses read 0, and read-only registers and the window ignore writes.
  task automatic check_decode();
    logic [14:0] unused [9] = '{15'h001A, 15'h001F, 15'h0028, 15'h00FF, 15'h0109,
                                15'h0100 + 15'(16 * NUM_CHANNELS), 15'h01C0, 15'h0FFF,
                                15'h7FFF};
    foreach (unused[i])
      expect_reg(unused[i], 0, 32'hFFFF_FFFF, $sformatf("unused address 0x%04h", unused[i]));
    write_reg(REG_ID, 32'h0);
    write_reg(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
    write_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_UPDATE_COUNT, 0, 32'hFFFF_FFFF, "UPDATE_COUNT after a write");
    expect_reg(REG_MBIST_STATUS, 0, 32'hFFFF_FFFF, "MBIST_STATUS after a write");
  endtask

  // Injected errors give three corrected and one uncorrectable event, which exercise EVENT_POP,
  // the W1C bits and the fault pin. The double error sits in golden_b of channel 1, and two
  // single errors in ref_state words 33 and 49 test that the scrubber stays in ref_state after
  // a correction there.
  task automatic check_events_and_w1c();
    loop_state_t start;
    logic [63:0] word;
    logic [31:0] data;
    logic [15:0] events [$];
    realtime     enabled;

    configure_channel(0, 0, 3, 0, 32'h4000_1234, 32'h2000_0010, 0);
    configure_channel(1, 1, 4, 0, 32'h3FFF_0000, 32'h1FFF_FF00, 0);
    write_reg(channel_address(0, CH_CONTROL), control_word[0] & ~32'h1);
    write_reg(channel_address(1, CH_CONTROL), control_word[1] & ~32'h1);
    write_reg(REG_ERROR_INJECT, {1'b1, 3'b000, 8'd0, 4'(MACRO_LOOP_STATE_A), 1'b0, 1'b0, 6'd0,
                                 2'b00, 6'd5});
    write_reg(channel_address(0, CH_START), 1);
    expect_reg(REG_ERROR_INJECT, 0, 32'h8000_0000, "ERROR_INJECT armed bit after the start");
    write_reg(REG_ERROR_INJECT, {1'b1, 3'b000, 8'd16, 4'(MACRO_GOLDEN_B), 1'b0, 1'b1, 6'd40,
                                 2'b00, 6'd7});
    write_reg(channel_address(1, CH_START), 1);
    configure_channel(3, 3, 6, 0, 32'h4000_0400, 32'h2000_0020, 0);
    write_reg(channel_address(2, CH_CONTROL), control_word[2] & ~32'h1);
    write_reg(channel_address(3, CH_CONTROL), control_word[3] & ~32'h1);
    write_reg(REG_ERROR_INJECT, {1'b1, 3'b000, 8'd33, 4'(MACRO_REF_STATE), 8'd0, 2'b00, 6'd9});
    write_reg(channel_address(2, CH_START), 1);
    write_reg(REG_ERROR_INJECT, {1'b1, 3'b000, 8'd49, 4'(MACRO_REF_STATE), 8'd0, 2'b00, 6'd20});
    write_reg(channel_address(3, CH_START), 1);

    start = '{rate: 32'h4000_1234, code_rate: 32'h2000_0010, default: '0};
    read_window(MACRO_LOOP_STATE_A, 0, word);
    check(word == (carrier_word0(start) ^ 64'h20),
          $sformatf("loop_state_a word 0 reads 0x%016h after a single injection", word));
    start = '{rate: 32'h3FFF_0000, code_rate: 32'h1FFF_FF00, default: '0};
    read_window(MACRO_GOLDEN_B, 16, word);
    check(word == (code_word(start) ^ 64'h0000_0100_0000_0080),
          $sformatf("golden_b word 16 reads 0x%016h after a double injection", word));
    read_window(MACRO_REF_STATE, 49, word);
    check(word == 64'(ref_word(0) ^ 32'h0010_0000),
          $sformatf("ref_state word 49 reads 0x%016h after a single injection", word));
    expect_reg(REG_EVENT_COUNT, 0, 32'h0000_01FF, "EVENT_COUNT before scrubbing");

    // One pass at interval 1 takes 1,280 cycles and reaches ref_state words 33 and 49 about
    // 1,060 cycles after the enable. The scrubber is stopped 11.5 us (1,530 cycles) after it,
    // which is before a scrubber that left ref_state after the first fix could come back.
    write_reg(REG_IRQ_ENABLE, 32'h2);
    write_reg(REG_SCRUB_INTERVAL, 1);
    enabled = $realtime + host.last_edge_offset(48) + 200.0;
    host.write_at(REG_CONTROL, SCRUB_EN, enabled);
    host.write_at(REG_CONTROL, 0, enabled + 11.5 * MICROSECOND);
    expect_reg(REG_EVENT_COUNT, 4, 32'h0000_01FF, "EVENT_COUNT after one scrub pass");
    for (int a = 33; a <= 49; a += 16) begin
      read_window(MACRO_REF_STATE, a, word);
      check(word == 64'(ref_word(0)), $sformatf("ref_state word %0d reads 0x%016h after one scrub pass",
                                                a, word));
    end

    // two more passes, in which the double error must not be logged again
    write_reg(REG_CONTROL, SCRUB_EN);
    wait_time(20.0 * MICROSECOND);
    write_reg(REG_CONTROL, 0);
    start = '{rate: 32'h4000_1234, code_rate: 32'h2000_0010, default: '0};
    read_window(MACRO_LOOP_STATE_A, 0, word);
    check(word == carrier_word0(start),
          $sformatf("loop_state_a word 0 reads 0x%016h after scrubbing", word));
    expect_reg(REG_EVENT_COUNT, 4, 32'h0000_01FF, "EVENT_COUNT after scrubbing");
    expect_reg(REG_FAULT_STATUS, 1, 32'hFFFF_FFFF, "FAULT_STATUS after a double error");
    expect_reg(REG_IRQ_STATUS, 2, 32'h0000_0007, "IRQ_STATUS after events");
    check(fault === 1'b1, "fault low with FAULT_STATUS bit 0 set");
    check(irq === 1'b1, "irq low with event logged and enabled");

    // every pop, then the empty log read twice
    pop_events(events);
    compare_events(events, '{event_word(EVENT_CORRECTED, MACRO_LOOP_STATE_A, 0),
                             event_word(EVENT_UNCORRECTABLE, MACRO_GOLDEN_B, 16),
                             event_word(EVENT_CORRECTED, MACRO_REF_STATE, 33),
                             event_word(EVENT_CORRECTED, MACRO_REF_STATE, 49)});
    expect_reg(REG_EVENT_POP, 0, 32'hFFFF_FFFF, "EVENT_POP on an empty log");
    expect_reg(REG_EVENT_POP, 0, 32'hFFFF_FFFF, "EVENT_POP read twice on an empty log");
    expect_reg(REG_EVENT_COUNT, 0, 32'hFFFF_FFFF, "EVENT_COUNT after popping");

    // W1C: zeros and other bits leave a bit alone, a one clears it
    write_reg(REG_IRQ_STATUS, 32'h0000_0005);
    expect_reg(REG_IRQ_STATUS, 2, 32'h0000_0002, "IRQ_STATUS bit 1 after writing 0x5");
    check(irq === 1'b1, "irq dropped after a W1C write of other bits");
    write_reg(REG_IRQ_STATUS, 32'h0000_0002);
    expect_reg(REG_IRQ_STATUS, 0, 32'h0000_0002, "IRQ_STATUS bit 1 after writing 0x2");
    check(irq === 1'b0, "irq high after its status bit was cleared");
    write_reg(REG_FAULT_STATUS, 32'h0000_0006);
    expect_reg(REG_FAULT_STATUS, 1, 32'hFFFF_FFFF, "FAULT_STATUS after writing 0x6");
    check(fault === 1'b1, "fault dropped after a W1C write of other bits");
    write_reg(REG_FAULT_STATUS, 32'h0000_0001);
    expect_reg(REG_FAULT_STATUS, 0, 32'hFFFF_FFFF, "FAULT_STATUS after writing 0x1");
    check(fault === 1'b0, "fault high after FAULT_STATUS was cleared");
    write_reg(REG_IRQ_ENABLE, 0);
  endtask

  // The window shows the start state of a channel that was started with enable clear.
  task automatic check_start_state(input int channel, input string when);
    loop_state_t start;
    logic [63:0] word;
    logic [63:0] expected [8];
    int          macros [8] = '{MACRO_LOOP_STATE_A, MACRO_LOOP_STATE_A, MACRO_LOOP_STATE_B,
                                MACRO_GOLDEN_A, MACRO_GOLDEN_A, MACRO_GOLDEN_B,
                                MACRO_REF_STATE, MACRO_REF_STATE};
    int          words [8] = '{0, 1, 0, 0, 1, 0, 0, 1};
    start = '{rate: center[channel], code_rate: code_center[channel], default: '0};
    expected[0] = carrier_word0(start);
    expected[1] = carrier_word1(start);
    expected[2] = code_word(start);
    expected[3] = expected[0];
    expected[4] = expected[1];
    expected[5] = expected[2];
    expected[6] = 64'(ref_word(0));
    expected[7] = expected[6];
    for (int i = 0; i < 8; i++) begin
      read_window(macros[i], 16 * channel + words[i], word);
      check(word == expected[i], $sformatf("channel %0d macro %0d word %0d reads 0x%016h, start state 0x%016h, %s",
                                           channel, macros[i], words[i], word, expected[i], when));
    end
  endtask

  task automatic check_window();
    logic [31:0] data;
    configure_channel(2, 2, 9, 0, 32'h4012_3456, 32'h2000_4321, 100);
    write_reg(channel_address(2, CH_CONTROL), control_word[2] & ~32'h1);
    write_reg(channel_address(2, CH_START), 1);
    check_start_state(2, "after a start with enable clear");
    expect_reg(channel_address(2, CH_STATUS), 0, 32'h0000_0003, "CH_STATUS after a start with enable clear");
    write_reg(window_address(MACRO_LOOP_STATE_A, 32, 0), 32'hDEAD_BEEF);
    check_start_state(2, "after a write to the window");
    expect_reg(window_address(MACRO_REF_STATE, 32, 1), 0, 32'hFFFF_FFFF, "ref_state upper half");
    expect_reg(window_address(MACRO_EVENT_LOG, 3, 1), 0, 32'hFFFF_FFFF, "event_log upper half");

    // CORE_RESET hides the window, and its release fills every macro with zeros
    write_reg(REG_CONTROL, CORE_RESET);
    expect_reg(window_address(MACRO_LOOP_STATE_A, 32, 0), 0, 32'hFFFF_FFFF, "window in CORE_RESET");
    write_reg(REG_CONTROL, 0);
    wait_fill("after CORE_RESET");
    for (int m = 0; m < MACRO_COUNT; m++)
      expect_reg(window_address(m, 32, 0), 0, 32'hFFFF_FFFF, $sformatf("macro %0d after the fill", m));
  endtask

  // rst_n is asserted for 300 ns before a frame and released at rising edge `release_edge` of
  // it, so the frame must be ignored and the next one served.
  task automatic reset_during_frame(input int release_edge, input bit read_frame);
    logic [63:0] sampled;
    samples.expect_restart();
    rst_n = 1'b0;
    #(300.0);
    fork
      if (read_frame)
        host.raw({1'b1, REG_ID, 8'h00, 32'h0, 8'h00}, 56, sampled);
      else
        host.raw({1'b0, REG_GAIN_CARRIER_2, 32'h0001_5555, 16'h0000}, 48, sampled);
      begin
        wait (!spi_cs_n);
        repeat (release_edge)
          @(posedge clk_spi);
        #(host.half_period / 2.0);
        rst_n = 1'b1;
      end
    join
    check(sampled == '0, $sformatf("spi_miso high in a frame released at edge %0d", release_edge));
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF,
               $sformatf("ID after rst_n released at edge %0d", release_edge));
    expect_reg(REG_GAIN_CARRIER_2, 0, 32'hFFFF_FFFF,
               $sformatf("GAIN_CARRIER_2 after rst_n released at edge %0d", release_edge));
    write_reg(REG_GAIN_CARRIER_2, 32'h0002_0F0F);
    expect_reg(REG_GAIN_CARRIER_2, 32'h0002_0F0F, 32'hFFFF_FFFF,
               $sformatf("GAIN_CARRIER_2 written after rst_n released at edge %0d", release_edge));
  endtask

  // rst_n falls at clk_core fall `k` after the 16th rising clk_spi edge of a read, which makes
  // the request, and is held past the end of the frame. The request is in the read group stage
  // at fall 5 or 6, by phase, and must not be answered after the release.
  task automatic reset_after_request(input int k);
    logic [63:0] sampled;
    logic [31:0] value;
    samples.expect_restart();
    fork
      host.raw({1'b1, REG_ID, 8'h00, 32'h0, 8'h00}, 16, sampled);
      begin
        wait (!spi_cs_n);
        repeat (16)
          @(posedge clk_spi);
        repeat (k)
          @(negedge clk_core);
        rst_n = 1'b0;
        #(250.0);
      end
    join
    rst_n = 1'b1;
    host.last_rise = $realtime;

    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF,
               $sformatf("ID after rst_n at clk_core fall %0d of a read request", k));
    value = 32'h0002_0F00 | k;
    write_reg(REG_GAIN_CARRIER_2, value);
    expect_reg(REG_GAIN_CARRIER_2, value, 32'hFFFF_FFFF,
               $sformatf("GAIN_CARRIER_2 after rst_n at clk_core fall %0d of a read request", k));
  endtask

  task automatic run_spi();
    logic [31:0] value;
    int          release_edges [4] = '{3, 12, 30, 47};
    watchdog_limit = 5.0e6;
    host.gap = 100.0;

    // spi_cs_n idle high through reset, then the first frame at once
    chip_reset(300.0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first frame after rst_n");
    check_reset_values("after rst_n");
    wait_fill("after rst_n");
    expect_reg(REG_STATUS, 32'h1, 32'h0000_000F, "STATUS after the fill");

    write_read_all();
    check_int_length();
    check_frame_lengths();
    check_decode();
    check_window();
    check_events_and_w1c();

    // reset bits show in STATUS
    write_reg(REG_CONTROL, CORE_RESET | SAMPLE_RESET);
    expect_reg(REG_STATUS, 32'hC, 32'h0000_000C, "STATUS with both resets set");
    samples.expect_restart();
    write_reg(REG_CONTROL, 0);
    wait_fill("after CORE_RESET and SAMPLE_RESET");
    expect_reg(REG_STATUS, 32'h1, 32'h0000_000F, "STATUS after both resets");

    // rst_n released inside frames, once between edges 3 and 4
    foreach (release_edges[i])
      reset_during_frame(release_edges[i], 1'b0);
    reset_during_frame(10, 1'b1);
    reset_during_frame(20, 1'b1);

    // rst_n while a read request crosses into the core
    for (int k = 4; k <= 7; k++)
      reset_after_request(k);

    // back-to-back pairs at random gaps
    host.jitter = 80.0;
    for (int i = 0; i < 24; i++) begin
      value = $urandom & 32'h0003_FFFF;
      write_reg(REG_GAIN_CODE_2, value);
      expect_reg(REG_GAIN_CODE_2, value, 32'hFFFF_FFFF, "GAIN_CODE_2 read right after its write");
    end
    host.jitter = 0.0;
  endtask

  // RUN RESETS
  logic [31:0] agc_levels [3] = '{32'h1F80_C305, 32'h6A11_F002, 32'h0199_40E7};

  // rst_n for exactly 250 ns in the last edges of a write frame, released k/8 of a sample
  // period after a clk_samp edge.
  task automatic short_reset(input int k);
    logic [63:0] sampled;
    int epochs_before;
    samples.expect_restart();
    epochs_before = samples.epochs;
    fork
      host.raw({1'b0, REG_GAIN_CARRIER_1, 32'h0003_1111, 16'h0000}, 48, sampled);
      begin
        wait (!spi_cs_n);
        repeat (40)
          @(posedge clk_spi);
        @(posedge clk_samp);
        #(5.0 * SAMPLE_PERIOD - 250.0 + k * SAMPLE_PERIOD / 8.0);
        rst_n = 1'b0;
        #(250.0);
        rst_n = 1'b1;
      end
    join
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after a 250 ns rst_n, phase %0d", k));
    expect_reg(REG_GAIN_CARRIER_1, 0, 32'hFFFF_FFFF,
               $sformatf("GAIN_CARRIER_1 after a 250 ns rst_n in its frame, phase %0d", k));
    check(samples.epochs >= epochs_before + 1,
          $sformatf("no epoch after a 250 ns rst_n, phase %0d", k));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int pin_base;
    int count_base;
    watchdog_limit = 5.0e6;
    host.gap = 100.0;
    host.jitter = 40.0;

    chip_reset(250.0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first frame after rst_n");
    wait_fill("after rst_n");
    check_agc(0, "after rst_n");

    // rst_n at minimum length, released across a sample period, alone and with both bits set
    for (int k = 0; k < 8; k++)
      short_reset(k);
    write_reg(REG_CONTROL, CORE_RESET | SAMPLE_RESET | SCRUB_EN);
    short_reset(3);
    expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after rst_n with every bit set");
    wait_fill("after the short resets");
    check_agc(0, "after the short resets");

    // traffic: four channels at N_min with the fastest scrub
    write_reg(REG_MEAS_PERIOD, 1);
    write_reg(REG_SCRUB_INTERVAL, 1);
    write_reg(REG_IRQ_ENABLE, 1);
    write_reg(REG_CONTROL, SCRUB_EN);
    write_reg(REG_AGC_LEVEL, agc_levels[0]);
    configure_channels(4, MIN_LENGTH);
    start_channels(4);

    // SAMPLE_RESET after one and after two AGC writes
    pin_base = samples.epochs;
    read_reg(REG_EPOCH_COUNT, data);
    count_base = int'(data);
    sample_reset_pulse(SCRUB_EN, -1.0);
    check_agc(agc_levels[0], "after SAMPLE_RESET, one AGC write");
    check_epoch_count(pin_base, count_base, "after the first SAMPLE_RESET");
    expect_reg(channel_address(3, CH_STATUS), 1, 32'h3, "channel 3 running after the flag");
    write_reg(REG_AGC_LEVEL, agc_levels[1]);
    wait_time(20.0 * SAMPLE_PERIOD);
    for (int k = 0; k < 6; k++)
      sample_reset_pulse(SCRUB_EN, k * SAMPLE_PERIOD / 6.0);
    check_agc(agc_levels[1], "after SAMPLE_RESET, two AGC writes");
    check_epoch_count(pin_base, count_base, "after seven SAMPLE_RESET pulses");
    read_reg(REG_UPDATE_COUNT, data);
    check(data > 0, "no loop update before CORE_RESET");
    check(irq === 1'b1, "irq low with a measurement ready before CORE_RESET");

    // CORE_RESET alone, one write long, released a few cycles after a clk_samp edge
    write_reg(REG_CONTROL, SCRUB_EN | CORE_RESET);
    expect_reg(REG_STATUS, 32'h4, 32'h0000_000C, "STATUS in CORE_RESET");
    expect_reg(window_address(MACRO_LOOP_STATE_A, 0, 0), 0, 32'hFFFF_FFFF, "window in CORE_RESET");
    expect_reg(REG_UPDATE_COUNT, 0, 32'hFFFF_FFFF, "UPDATE_COUNT in CORE_RESET");
    expect_reg(REG_EPOCH_COUNT, 0, 32'hFFFF_FFFF, "EPOCH_COUNT in CORE_RESET");
    expect_reg(REG_MAG_COUNT_01, 0, 32'hFFFF_FFFF, "MAG_COUNT_01 in CORE_RESET");
    expect_reg(REG_EVENT_COUNT, 0, 32'h0000_01FF, "EVENT_COUNT in CORE_RESET");
    expect_reg(channel_address(0, CH_CONTROL), control_word[0] & ~32'h1, 32'hFFFF_FFFF,
               "CH_CONTROL in CORE_RESET");
    expect_reg(REG_GAIN_CARRIER_1, 0, 32'hFFFF_FFFF, "GAIN_CARRIER_1 in CORE_RESET");
    write_reg(REG_AGC_LEVEL, agc_levels[2]);
    expect_reg(REG_AGC_LEVEL, agc_levels[2], 32'hFFFF_FFFF, "AGC_LEVEL written in CORE_RESET");
    check(irq === 1'b1, "irq dropped in CORE_RESET");
    check(fault === 1'b0, "fault raised in CORE_RESET");
    pin_base = samples.epochs;
    @(posedge clk_samp);
    host.write_at(REG_CONTROL, SCRUB_EN, $realtime + host.last_edge_offset(48) + 300.0 + 22.5);
    expect_reg(REG_STATUS, 0, 32'h0000_000C, "STATUS in the first frame after CORE_RESET");
    wait_fill("after CORE_RESET");
    expect_reg(window_address(MACRO_LOOP_STATE_A, 0, 0), 0, 32'hFFFF_FFFF, "window after the fill");
    expect_reg(channel_address(0, CH_STATUS), 0, 32'h3, "channel 0 after CORE_RESET");
    check_epoch_count(pin_base, 0, "after CORE_RESET");
    check_agc(agc_levels[2], "after an AGC write in CORE_RESET");

    // both at once, released across a sample period
    for (int k = 0; k < 4; k++) begin
      write_reg(REG_CONTROL, SCRUB_EN | CORE_RESET | SAMPLE_RESET);
      expect_reg(REG_STATUS, 32'hC, 32'h0000_000C, "STATUS with both resets");
      samples.expect_restart();
      pin_base = samples.epochs;
      @(posedge clk_samp);
      host.write_at(REG_CONTROL, SCRUB_EN, $realtime + host.last_edge_offset(48) + 300.0
                                           + k * SAMPLE_PERIOD / 4.0);
      wait_fill($sformatf("after both resets, phase %0d", k));
      check(samples.epochs == pin_base + 1, $sformatf("%0d epochs after both resets, phase %0d",
                                                      samples.epochs - pin_base, k));
      check_epoch_count(pin_base, 0, $sformatf("after both resets, phase %0d", k));
    end
    check_agc(agc_levels[2], "after both resets");

    // one full epoch of tracking, then NCO state, MAG_COUNT and EPOCH_COUNT
    start_channels(4);
    pin_base = samples.epochs;
    sample_reset_pulse(SCRUB_EN, -1.0);
    read_reg(REG_EPOCH_COUNT, data);
    wait (samples.epochs == pin_base + 2);
    wait_time(30.0 * MICROSECOND);
    check_snapshots(4, EPOCH_SAMPLES, "one epoch after the start");
    check_mag_counts("one epoch after SAMPLE_RESET");
    check_epoch_count(pin_base + 1, int'(data), "one epoch after SAMPLE_RESET");
    expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT");

    // rst_n alone in mid-traffic, with a read under way
    fork
      read_reg(REG_UPDATE_COUNT, data);
      begin
        wait (!spi_cs_n);
        #(1.3 * MICROSECOND);
        chip_reset(250.0);
      end
    join
    check(data == 0, "read frame under rst_n returned data");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first frame after rst_n in traffic");
    check_reset_values("after rst_n in traffic");
    check(irq === 1'b0 && fault === 1'b0, "irq or fault high after rst_n");
    wait_fill("after rst_n in traffic");
    check_agc(0, "after rst_n in traffic");
    host.jitter = 0.0;
    check_meas_period();
  endtask

  // MEASUREMENT PERIOD
  // Each SAMPLE_RESET pulse gives one flagged sample, so EPOCH_COUNT can be stepped far faster
  // than once per millisecond. Records follow at multiples of 17, and after a change to 18 at
  // count 35 the next one is at 36. Last, a period of 1 is written 28 cycles before a flagged
  // sample is captured. The core takes that sample inside the 40 cycles that a new period may
  // need, so it makes no record, and the flag after it does.
  task automatic step_epochs(input int target, inout int count);
    while (count < target) begin
      sample_reset_pulse(0, -1.0);
      count++;
    end
  endtask

  task automatic expect_record(input int epochs, input int records, input string when);
    logic [31:0] status;
    logic [31:0] data;
    expect_reg(REG_EPOCH_COUNT, epochs, 32'hFFFF_FFFF, {"EPOCH_COUNT ", when});
    read_reg(REG_MEAS_STATUS, status);
    check(status == {24'(records), 7'd0, 1'(records % 2)},
          $sformatf("MEAS_STATUS 0x%08h %s, expected %0d records", status, when, records));
    if (records > 0) begin
      read_reg(window_address(MACRO_MEAS_BANK0 + records % 2, 255, 0), data);
      check(data == with_parity31(31'(records)),
            $sformatf("record word 255 reads 0x%08h %s, expected epoch number %0d", data, when,
                      records));
    end
  endtask

  task automatic check_meas_period();
    logic [31:0] data;
    int count;
    realtime flag;
    read_reg(REG_EPOCH_COUNT, data);
    count = int'(data);
    check(count < 16, $sformatf("EPOCH_COUNT %0d before the period check", count));
    write_reg(REG_MEAS_PERIOD, 17);
    step_epochs(16, count);
    expect_record(16, 0, "one epoch before the first record");
    step_epochs(17, count);
    expect_record(17, 1, "at the first multiple of 17");
    step_epochs(33, count);
    expect_record(33, 1, "one epoch before the second record");
    step_epochs(34, count);
    expect_record(34, 2, "at the second multiple of 17");
    step_epochs(35, count);
    write_reg(REG_MEAS_PERIOD, 18);
    step_epochs(36, count);
    expect_record(36, 3, "at 36 after the period changed to 18 at 35");
    write_reg(REG_MEAS_PERIOD, 0);

    flag = next_flag_capture();
    host.write_at(REG_MEAS_PERIOD, 1, flag - 28.0 * core_period);
    wait_time(flag + 5.0 * MICROSECOND - $realtime);
    expect_record(37, 3, "at a flag 28 cycles after a period of 1 was written");
    count++;
    step_epochs(38, count);
    expect_record(38, 4, "at the flag after that");
    write_reg(REG_MEAS_PERIOD, 0);
  endtask

  // RUN MBIST
  // With +fault_macro=NAME (golden_b, say) the model of that macro has a cell stuck at 1 from the
  // second MBIST on, so the second run must fail that macro alone.
  task automatic run_mbist();
    logic [31:0] data;
    logic [31:0] expected;
    logic [63:0] word;
    string fault_macro;
    int fault_index;
    int pin_base;
    int polls;
    watchdog_limit = 5.0e6;

    fault_index = -1;
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      for (int m = 0; m < MACRO_COUNT; m++)
        if (macro_name(m) == fault_macro)
          fault_index = m;
      check(fault_index >= 0, {"fault_macro=", fault_macro, " names no macro"});
    end

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");
    write_reg(REG_MEAS_PERIOD, 1);
    write_reg(REG_SCRUB_INTERVAL, 1);
    write_reg(REG_IRQ_ENABLE, 32'h4);
    write_reg(REG_CONTROL, SCRUB_EN);
    configure_channels(NUM_CHANNELS, MIN_LENGTH);
    start_channels(NUM_CHANNELS);
    sample_reset_pulse(SCRUB_EN, -1.0);

    // MBIST starts while the scrubber reads loop_state_a, so the first group's select changes
    // only a few cycles after functional reads of its macros.
    wait_time(23.0 * MICROSECOND);
    read_reg(REG_UPDATE_COUNT, data);
    check(data > 0, "no loop update before MBIST");

    // start in mid-traffic, try to stop it and to leave CORE_RESET
    write_reg(REG_MBIST_CONTROL, 1);
    expect_reg(REG_CONTROL, CORE_RESET, CORE_RESET, "CONTROL while MBIST runs");
    expect_reg(REG_STATUS, 32'h6, 32'h0000_0006, "STATUS while MBIST runs");
    expect_reg(window_address(MACRO_GOLDEN_A, 0, 0), 0, 32'hFFFF_FFFF, "window while MBIST runs");
    write_reg(REG_CONTROL, SCRUB_EN);
    write_reg(REG_MBIST_CONTROL, 1);
    expect_reg(REG_STATUS, 32'h4, 32'h0000_0004, "STATUS after clearing CORE_RESET in MBIST");
    polls = 0;
    do begin
      read_reg(REG_MBIST_STATUS, data);
      polls++;
    end while (data[31] && polls < 60);
    check(!data[31], "MBIST still busy after 330 us");
    check(data[8:0] == 9'h1FF && data[24:16] == 9'h000,
          $sformatf("MBIST_STATUS 0x%08h, expected every macro done and none failed", data));
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h0000_0004, "IRQ_STATUS after MBIST");
    expect_reg(REG_FAULT_STATUS, 0, 32'h0000_0002, "FAULT_STATUS after MBIST");
    check(irq === 1'b1, "irq low after MBIST with its bit enabled");
    check(fault === 1'b0, "fault high after a passing MBIST");

    // CORE_RESET stays set until the host clears it
    wait_time(20.0 * MICROSECOND);
    expect_reg(REG_CONTROL, CORE_RESET, CORE_RESET, "CONTROL after MBIST");
    expect_reg(REG_STATUS, 32'h4, 32'h0000_0006, "STATUS after MBIST");
    write_reg(REG_CONTROL, SCRUB_EN);
    wait_fill("after MBIST");
    for (int m = 0; m < MACRO_COUNT; m++)
      for (int a = 0; a < 256; a += 85) begin
        read_window(m, a, word);
        check(word == '0, $sformatf("macro %0d word %0d reads 0x%016h after the fill", m, a, word));
      end
    write_reg(REG_IRQ_STATUS, 32'h4);
    check(irq === 1'b0, "irq high after MBIST done was cleared");

    // tracking restarts, and one epoch later the records are exact
    expect_reg(channel_address(0, CH_STATUS), 0, 32'h3, "channel 0 after MBIST");
    start_channels(NUM_CHANNELS);
    pin_base = samples.epochs;
    sample_reset_pulse(SCRUB_EN, -1.0);
    wait (samples.epochs == pin_base + 2);
    wait_time(30.0 * MICROSECOND);
    check_snapshots(NUM_CHANNELS, EPOCH_SAMPLES, "one epoch after MBIST");
    read_reg(REG_UPDATE_COUNT, data);
    check(data > NUM_CHANNELS * 400, $sformatf("UPDATE_COUNT %0d one epoch after MBIST", data));
    expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after MBIST");
    expect_reg(REG_EVENT_COUNT, 0, 32'h0000_01FF, "EVENT_COUNT after MBIST");

    // Channels stop from channel 0 up, so each in turn is the first of the dumps that meet an
    // idle engine, and DUMP_TO_RATE then measures that channel.
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [31:0] update_cycles;
      write_reg(REG_COUNTER_CLEAR, 32'h1);
      wait_time(4.0 * MICROSECOND);
      read_reg(REG_UPDATE_CYCLES, update_cycles);
      read_reg(REG_DUMP_TO_RATE, data);
      check(update_cycles > 0 && data == update_cycles + 3,
            $sformatf("DUMP_TO_RATE %0d with UPDATE_CYCLES %0d and channel %0d first, expected %0d",
                      data, update_cycles, c, update_cycles + 3));
      write_reg(channel_address(c, CH_CONTROL), control_word[c] & ~32'h1);
    end

    // a second run starts with every done bit clear and fails the planted macro alone
    write_reg(REG_MBIST_CONTROL, 1);
    read_reg(REG_MBIST_STATUS, data);
    check(data[31] && data[8:0] == '0 && data[24:16] == '0,
          $sformatf("MBIST_STATUS 0x%08h at the start of a second run", data));
    polls = 0;
    do begin
      read_reg(REG_MBIST_STATUS, data);
      polls++;
    end while (data[31] && polls < 60);
    expected = 32'h0000_01FF;
    if (fault_index >= 0)
      expected[16 + fault_index] = 1'b1;
    check(data == expected, $sformatf("MBIST_STATUS 0x%08h after a second run, expected 0x%08h",
                                      data, expected));
    if (fault_index >= 0) begin
      expect_reg(REG_FAULT_STATUS, 32'h2, 32'h0000_000F, "FAULT_STATUS after a failing MBIST");
      check(fault === 1'b1, "fault low after a failing MBIST");
      write_reg(REG_FAULT_STATUS, 32'h2);
      check(fault === 1'b0, "fault high after the MBIST failure was cleared");
    end
    write_reg(REG_CONTROL, 0);
    wait_fill("after a second MBIST");
    if (fault_index >= 0) begin
      read_window(fault_index, 90, word);
      check(word == '0, $sformatf("%s word 90 reads 0x%016h after the fill", fault_macro, word));
    end
  endtask

  // RUN RESTART
  // The loop gains equal the reference shifts and both bounds are 0, so an update passes only
  // when the engine and the reference start from the same state.
  loop_settings_t matched = '{k1_carrier: 65536, k2_carrier: 4096, k1_code: 65536,
                              k2_code: 4096, shift_carrier: 4, shift_code: 4, s1_carrier: 16,
                              s2_carrier: 12, s1_code: 16, s2_code: 12, bound_carrier: 0,
                              bound_code: 0};

  task automatic matched_gains();
    write_reg(REG_GAIN_CARRIER_1, 65536);
    write_reg(REG_GAIN_CARRIER_2, 4096);
    write_reg(REG_GAIN_CODE_1, 65536);
    write_reg(REG_GAIN_CODE_2, 4096);
    write_reg(REG_DISC_SHIFT, 32'h0000_0404);
    write_reg(REG_REF_SHIFT, 32'h0C10_0C10);
    write_reg(REG_BOUND_CARRIER, 0);
    write_reg(REG_BOUND_CODE, 0);
  endtask

  // After the first update of a started channel the eight state words, the dump and the rates
  // must agree with one passing update from the start state.
  task automatic check_first_update(input int channel);
    logic [63:0]  dump [2];
    logic [63:0]  word;
    logic [31:0]  data;
    loop_result_t result;
    loop_state_t  state;
    logic [63:0]  expected [8];
    int           macros [8] = '{MACRO_LOOP_STATE_A, MACRO_LOOP_STATE_A, MACRO_LOOP_STATE_B,
                                 MACRO_GOLDEN_A, MACRO_GOLDEN_A, MACRO_GOLDEN_B,
                                 MACRO_REF_STATE, MACRO_REF_STATE};
    int           words [8] = '{0, 1, 0, 0, 1, 0, 0, 1};
    read_window(MACRO_DUMP, 16 * channel, dump[0]);
    read_window(MACRO_DUMP, 16 * channel + 1, dump[1]);
    check(^dump[0] == 1'b0 && ^dump[1] == 1'b0, "dump word with odd parity");
    result = loop_update(matched, dump[0], dump[1], center[channel], code_center[channel],
                         0, 0, 0, 0);
    check(result.pass, "the model of the first update does not pass");
    state = '{rate: result.rate, integrator: 25'(result.integrator), code_rate: result.code_rate,
              code_integrator: 25'(result.code_integrator), default: '0};
    expected[0] = carrier_word0(state);
    expected[1] = carrier_word1(state);
    expected[2] = code_word(state);
    expected[3] = expected[0];
    expected[4] = expected[1];
    expected[5] = expected[2];
    expected[6] = 64'(ref_word(25'(result.integrator)));
    expected[7] = 64'(ref_word(25'(result.code_integrator)));
    for (int i = 0; i < 8; i++) begin
      read_window(macros[i], 16 * channel + words[i], word);
      check(word == expected[i], $sformatf("channel %0d macro %0d word %0d reads 0x%016h after its first update, expected 0x%016h",
                                           channel, macros[i], words[i], word, expected[i]));
    end
    expect_reg(channel_address(channel, CH_CARRIER_RATE), result.rate, 32'hFFFF_FFFF,
               "CARRIER_RATE after the first update");
    expect_reg(channel_address(channel, CH_CODE_RATE), result.code_rate, 32'hFFFF_FFFF,
               "CODE_RATE after the first update");
  endtask

  // Each dump is written to dump_mem once. An error injected into word 0 of a channel's next dump
  // must therefore still be stored when the sample clock is stopped right after that dump, and the
  // update that read the word must log it. Channel 1 integrates over 4,000 samples and the others
  // over N_min, all from the flag captured at `flag_capture`. Stops of the sample clock shift
  // the dumps in time, so they are counted in captured samples. The injection is armed 12
  // samples before the dump, so no earlier dump of the channel can take it.
  task automatic check_single_dump_write(input realtime flag_capture);
    logic [63:0] word [2];
    logic [63:0] flipped;
    logic [15:0] events [$];
    logic [15:0] wanted [$];
    longint      flag_count;
    longint      taken;
    longint      dump_index;
    realtime     edge_time;
    int          length;
    int          position;
    flag_count = samples.captures - longint'($rtoi(($realtime - flag_capture) / SAMPLE_PERIOD));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      length = (c == 1) ? 4000 : MIN_LENGTH;
      position = 5 + 7 * c;
      @(posedge clk_samp);
      edge_time = $realtime;
      #(1.0);
      taken = samples.captures - flag_count;
      dump_index = length * ((taken + 100) / length + 1) - 1;
      host.write_at(REG_ERROR_INJECT, {1'b1, 3'b000, 8'(16 * c), 4'(MACRO_DUMP), 8'd0, 2'b00,
                                       6'(position)},
                    edge_time + real'(dump_index - taken - 12) * SAMPLE_PERIOD);
      wait (samples.captures >= flag_count + dump_index + 8);
      samp_stop = 1'b1;
      read_window(MACRO_DUMP, 16 * c, word[0]);
      read_window(MACRO_DUMP, 16 * c + 1, word[1]);
      samp_stop = 1'b0;
      flipped = word[0] ^ (64'd1 << position);
      check(^word[0] == 1'b1 && ^word[1] == 1'b0 && flipped[59:54] == word[1][59:54],
            $sformatf("channel %0d dump words 0x%016h 0x%016h after an error injected into bit %0d of word 0",
                      c, word[0], word[1], position));
      wanted.push_back(event_word(EVENT_UNCORRECTABLE, MACRO_DUMP, 16 * c));
    end
    pop_events(events);
    compare_events(events, wanted);
  endtask

  task automatic run_restart();
    realtime     flag_capture;
    realtime     dump_capture;
    logic [31:0] cadence;
    realtime     slot;
    int          channel;
    int          aim;
    int          pin_base;
    watchdog_limit = 5.0e6;

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");
    matched_gains();
    configure_channels(NUM_CHANNELS, MIN_LENGTH);
    start_channels(NUM_CHANNELS);
    sample_reset_pulse(0, -1.0);
    flag_capture = samples.last_epoch_time - SAMPLE_PERIOD / 2.0;
    read_reg(REG_UPDATE_CYCLES, cadence);
    check(cadence > 0 && cadence <= 24, $sformatf("UPDATE_CYCLES %0d with every channel at N_min",
                                                  cadence));

    // Every channel dumps on the same sample and the engine serves them back to back in channel
    // order, so the update of channel c starts about UPDATE_CYCLES c cycles after the dump.
    // The delay from the last SPI edge to the start request is the design's own, so the aim
    // steps by 8 cycles from one restart to the next and sweeps the slot from the waiting dump to
    // the write-back. Channels restart from the top down, because a restarted channel stops
    // dumping and the slots above it move.
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel = NUM_CHANNELS - 1 - i;
      aim = -36 + 8 * (i % 8);
      dump_capture = flag_capture + (MIN_LENGTH * (8 + 4 * i) - 1) * SAMPLE_PERIOD;
      slot = dump_capture + real'(cadence) * channel * core_period;
      host.write_at(channel_address(channel, CH_START), 1, slot + aim * core_period);
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      check_start_state(c, "after a restart during its update");
      expect_reg(channel_address(c, CH_STATUS), 2, 32'h3, "CH_STATUS after a restart");
    end
    check($realtime < flag_capture + EPOCH_SAMPLES * SAMPLE_PERIOD,
          "restart checks ran past the next flag, where the channels start again");

    // channel 1 moves to another PRN, front end and Doppler, with a long integration
    configure_channel(1, 3, 27, 4000, 32'h3FF0_2468, 32'h1FFF_F000, 1500);
    write_reg(channel_address(1, CH_START), 1);
    check_start_state(1, "after a restart with a new PRN");
    pin_base = samples.epochs;
    sample_reset_pulse(0, -1.0);
    flag_capture = samples.last_epoch_time - SAMPLE_PERIOD / 2.0;
    wait_time(flag_capture + 4000 * SAMPLE_PERIOD + 3.0 * MICROSECOND - $realtime);
    check_first_update(1);
    expect_reg(channel_address(1, CH_STATUS), 1, 32'h3, "CH_STATUS of channel 1 after its first update");

    // the other restarted channels have updated many times by now
    wait_time(100.0 * MICROSECOND);
    expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after the restarts");
    expect_reg(REG_EVENT_COUNT, 0, 32'h0000_01FF, "EVENT_COUNT after the restarts");
    expect_reg(REG_FAULT_STATUS, 0, 32'hFFFF_FFFF, "FAULT_STATUS after the restarts");
    for (int c = 0; c < NUM_CHANNELS; c++)
      expect_reg(channel_address(c, CH_STATUS), 1, 32'h3, $sformatf("channel %0d running", c));
    check_single_dump_write(flag_capture);
    check_reference_inputs();
  endtask

  // REFERENCE LOOP INPUTS
  // The reference loop takes its inputs once per update, in the cycle of in_valid, and the engine
  // reads the four results over the next six cycles. Channel 0 runs alone with REF_SHIFT at a
  // setting X whose integrator shifts differ from the gains, and Y, which matches them, is
  // written to land near the cycle in which the reference loop takes its inputs. An update
  // that took X fails with reference integrators apart from the loop's, and one that took Y
  // passes with them equal. A failed update whose stored reference integrators still equal the
  // loop's took Y for its results but X for its check. The aim steps one cycle at a time across
  // the cycle that decides between X and Y, and both outcomes must be seen.
  localparam logic [31:0] SHIFTS_MATCHED = 32'h0C10_0C10;
  localparam logic [31:0] SHIFTS_APART = 32'h1010_1010;
  localparam int REFERENCE_LENGTH = 120;

  // On the RTL of release 1.2 an aim of 18 cycles after the dump's capture still gives Y and 19
  // gives X. The sweep covers six cycles on each side, so a few cycles of change in the engine's
  // or the SPI path's timing keep the decision inside it.
  localparam int REFERENCE_AIM = 19;

  function automatic logic [25:0] secded32_data(logic [31:0] word);
    logic [25:0] data;
    int next;
    data = '0;
    next = 0;
    for (int position = 3; position < 32; position++)
      if ((position & (position - 1)) != 0) begin
        data[next] = word[position];
        next++;
      end
    return data;
  endfunction

  task automatic check_reference_inputs();
    int          aim_first;
    int          aim_last;
    int          passes;
    int          failures_seen;
    realtime     flag_capture;
    realtime     dump_capture;
    longint      flag_count;
    logic [31:0] half;
    logic [56:0] data;
    logic [1:0]  count;
    logic [24:0] integrator;
    logic [24:0] code_integrator;
    logic [24:0] ref_integrator;
    logic [24:0] ref_code_integrator;
    bit          equal;
    aim_first = REFERENCE_AIM - 6;
    aim_last = REFERENCE_AIM + 6;
    passes = 0;
    failures_seen = 0;

    for (int c = 1; c < NUM_CHANNELS; c++)
      write_reg(channel_address(c, CH_CONTROL), control_word[c] & ~32'h1);
    write_reg(REG_DISC_SHIFT, 0);
    write_reg(channel_address(0, CH_INT_LENGTH), REFERENCE_LENGTH);

    for (int aim = aim_first; aim <= aim_last; aim++) begin
      write_reg(channel_address(0, CH_START), 1);
      write_reg(REG_REF_SHIFT, SHIFTS_APART);
      samp_stop = 1'b0;
      sample_reset_pulse(0, -1.0);
      flag_capture = samples.last_epoch_time - SAMPLE_PERIOD / 2.0;
      flag_count = samples.captures - longint'($rtoi(($realtime - flag_capture) / SAMPLE_PERIOD));
      dump_capture = flag_capture + (REFERENCE_LENGTH - 1) * SAMPLE_PERIOD;
      host.write_at(REG_REF_SHIFT, SHIFTS_MATCHED, dump_capture + aim * core_period);
      wait (samples.captures >= flag_count + REFERENCE_LENGTH + 8);
      samp_stop = 1'b1;

      read_reg(window_address(MACRO_LOOP_STATE_A, 0, 1), half);
      data = secded64_data({half, 32'h0});
      count = data[33:32];
      read_reg(window_address(MACRO_LOOP_STATE_A, 1, 0), half);
      data = secded64_data({32'h0, half});
      integrator = data[24:0];
      read_reg(window_address(MACRO_LOOP_STATE_B, 0, 1), half);
      data = secded64_data({half, 32'h0});
      code_integrator = data[56:32];
      read_reg(window_address(MACRO_REF_STATE, 0, 0), half);
      ref_integrator = 25'(secded32_data(half));
      read_reg(window_address(MACRO_REF_STATE, 1, 0), half);
      ref_code_integrator = 25'(secded32_data(half));
      equal = ref_integrator == integrator && ref_code_integrator == code_integrator;
      $display("reference aim %0d: count %0d, integrators 0x%07h 0x%07h, reference 0x%07h 0x%07h",
               aim, count, integrator, code_integrator, ref_integrator, ref_code_integrator);
      if (count == 2'd0) begin
        passes++;
        check(equal, $sformatf("update passed at aim %0d with reference integrators 0x%07h 0x%07h, loop 0x%07h 0x%07h",
                               aim, ref_integrator, ref_code_integrator, integrator, code_integrator));
      end else begin
        failures_seen++;
        check(count == 2'd1 && !equal,
              $sformatf("update failed at aim %0d (count %0d) with reference integrators equal to the loop's, so its check and its results took different REF_SHIFT values",
                        aim, count));
      end
    end
    check(passes > 0 && failures_seen > 0,
          $sformatf("%0d passes and %0d failures over aims %0d to %0d, so the sweep missed the reference loop's input cycle",
                    passes, failures_seen, aim_first, aim_last));
    samp_stop = 1'b0;
  endtask

  // RUN SCRUBRACE
  // With matched gains and both bounds 0 an update passes only from a consistent state, so a
  // stale word put back by the scrubber shows as a failed update, a reload or a wrong word.
  typedef struct {
    int macro;
    int word;
    int width;
  } state_word_t;

  state_word_t state_words [8] = '{
    '{MACRO_LOOP_STATE_A, 0, 64}, '{MACRO_LOOP_STATE_A, 1, 64}, '{MACRO_LOOP_STATE_B, 0, 64},
    '{MACRO_GOLDEN_A, 0, 64}, '{MACRO_GOLDEN_A, 1, 64}, '{MACRO_GOLDEN_B, 0, 64},
    '{MACRO_REF_STATE, 0, 32}, '{MACRO_REF_STATE, 1, 32}};

  function automatic logic [56:0] secded64_data(logic [63:0] word);
    logic [56:0] data;
    int next;
    data = '0;
    next = 0;
    for (int position = 3; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        data[next] = word[position];
        next++;
      end
    return data;
  endfunction

  // After the idle time every channel must hold one clean, passed state: the golden copy equal
  // to the loop state, the reference integrators equal to the loop's, and the rates in the
  // registers.
  task automatic check_passed_state(input int channel);
    logic [63:0] word [8];
    logic [56:0] carrier;
    logic [56:0] integrator;
    logic [56:0] code;
    logic [31:0] data;
    for (int i = 0; i < 8; i++)
      read_window(state_words[i].macro, 16 * channel + state_words[i].word, word[i]);
    carrier = secded64_data(word[0]);
    integrator = secded64_data(word[1]);
    code = secded64_data(word[2]);
    check(word[0] == secded64(carrier) && word[1] == secded64(integrator)
          && word[2] == secded64(code),
          $sformatf("channel %0d loop state still holds an error after the idle time", channel));
    check(carrier[33:32] == 2'b00, $sformatf("channel %0d ends with divergence count %0d",
                                             channel, carrier[33:32]));
    check(word[3] == word[0] && word[4] == word[1] && word[5] == word[2],
          $sformatf("channel %0d golden copy differs from its loop state", channel));
    check(word[6] == 64'(ref_word(integrator[24:0])) && word[7] == 64'(ref_word(code[56:32])),
          $sformatf("channel %0d reference words 0x%08h 0x%08h, loop integrators 0x%07h 0x%07h",
                    channel, word[6][31:0], word[7][31:0], integrator[24:0], code[56:32]));
    read_reg(channel_address(channel, CH_CARRIER_RATE), data);
    check(data == carrier[31:0], $sformatf("channel %0d CARRIER_RATE 0x%08h, stored rate 0x%08h",
                                           channel, data, carrier[31:0]));
    read_reg(channel_address(channel, CH_CODE_RATE), data);
    check(data == code[31:0], $sformatf("channel %0d CODE_RATE 0x%08h, stored rate 0x%08h",
                                        channel, data, code[31:0]));
  endtask

  // At SCRUB_INTERVAL 1 the scrubber settles into a phase with the update bursts in which it
  // never reads a word in the last cycles before that channel's update. At 3 it catches up with
  // the burst and reads the single words of the upper channels just before their updates, so
  // most errors go there.
  task automatic run_scrubrace();
    int          injections;
    int          target;
    int          channel;
    int          position;
    int          polls;
    int          start_epochs;
    logic [7:0]  address;
    logic [31:0] data;
    logic [15:0] expected [$];
    logic [15:0] seen [$];
    logic [15:0] popped [$];
    longint      taken;
    watchdog_limit = 8.0e6;
    injections = 250;

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");
    matched_gains();
    configure_channels(NUM_CHANNELS, MIN_LENGTH);
    write_reg(REG_SCRUB_INTERVAL, 3);
    start_channels(NUM_CHANNELS);
    sample_reset_pulse(SCRUB_EN, -1.0);
    start_epochs = samples.epochs;

    // single errors one at a time
    for (int i = 0; i < injections; i++) begin
      if (i % 8 == 7) begin
        target = $urandom_range(0, 7);
        channel = $urandom_range(0, NUM_CHANNELS - 1);
      end else begin
        target = $urandom_range(0, 1) ? 2 : 5;
        channel = $urandom_range(NUM_CHANNELS / 2, NUM_CHANNELS - 1);
      end
      position = $urandom_range(0, state_words[target].width - 1);
      address = 8'(16 * channel + state_words[target].word);
      write_reg(REG_ERROR_INJECT, {1'b1, 3'b000, address, 4'(state_words[target].macro), 8'd0,
                                   2'b00, 6'(position)});
      expected.push_back(event_word(EVENT_CORRECTED, state_words[target].macro, address));
      polls = 0;
      do begin
        read_reg(REG_ERROR_INJECT, data);
        polls++;
      end while (data[31] && polls < 4);
      check(!data[31], $sformatf("injection %0d into macro %0d word %0d never applied", i,
                                 state_words[target].macro, address));

      // the log holds 256 events
      if (expected.size() - seen.size() > 200) begin
        for (int k = 0; k < 100; k++) begin
          read_reg(REG_EVENT_POP, data);
          check(data[16], "EVENT_POP empty while errors wait to be logged");
          check(^data[15:0] == 1'b0, $sformatf("event 0x%04h has odd parity", data[15:0]));
          seen.push_back(data[15:0]);
        end
      end
    end

    // stop the samples and let the last updates and the scrubber finish
    samp_stop = 1'b1;
    wait_time(20.0 * MICROSECOND);
    taken = longint'(samples.epochs - start_epochs) * EPOCH_SAMPLES + samples.since_flag;
    expect_reg(REG_UPDATE_COUNT, 32'((taken / MIN_LENGTH) * NUM_CHANNELS), 32'hFFFF_FFFF,
               "UPDATE_COUNT after the injections");
    expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after the injections");
    expect_reg(REG_FAULT_STATUS, 0, 32'hFFFF_FFFF, "FAULT_STATUS after the injections");
    expect_reg(REG_EVENT_COUNT, 32'(expected.size() - seen.size()), 32'hFFFF_01FF,
               "EVENT_COUNT after the injections");
    for (int c = 0; c < NUM_CHANNELS; c++)
      check_passed_state(c);

    // every error logged exactly once
    pop_events(popped);
    compare_events({seen, popped}, expected);
  endtask

  // RUN BLOCKED
  // One upset on the way from a client to a macro, at a chosen cycle. The upset is forced by the
  // injector of the upset bench, which instantiates this one, so these runs are not listed in the
  // bench's own runs. The run raises upset_wanted, the injector sets upset_applied and the channel
  // that it hit, and everything after that is read through the pins.
  bit upset_wanted;
  bit upset_applied;
  int upset_channel;
  int wrong_words;   // failed checks of stored words

  task automatic wait_upset();
    fork
      wait (upset_applied);
      #(200.0 * MICROSECOND);
    join_any
    disable fork;
    check(upset_applied, "no upset applied within 200 us (the run needs the upset bench)");
    if (!upset_applied)
      finish_run();
  endtask

  task automatic expect_events(input logic [15:0] wanted [$], input bit ordered);
    logic [15:0] events [$];
    pop_events(events);
    if (ordered)
      compare_event_order(events, wanted);
    else
      compare_events(events, wanted);
  endtask

  // Words 8 and 9 of a channel are never used, so an address upset of bit 3 that went through
  // shows there.
  task automatic expect_unused_words(input int channel);
    logic [63:0] word;
    int macros [5] = '{MACRO_LOOP_STATE_A, MACRO_LOOP_STATE_B, MACRO_GOLDEN_A, MACRO_GOLDEN_B,
                       MACRO_REF_STATE};
    foreach (macros[i])
      for (int w = 8; w <= 9; w++) begin
        read_window(macros[i], 16 * channel + w, word);
        if (word != '0)
          wrong_words++;
        check(word == '0, $sformatf("%s word %0d reads 0x%016h, never written",
                                    macro_name(macros[i]), 16 * channel + w, word));
      end
  endtask

  // Each running channel's last dump must stand as the gather wrote it: two words with even
  // parity and one sequence number, and no word equal to another. The dump words hold
  // correlations of random samples, so a copy of another word is a wrong write.
  task automatic expect_dumps(input int running);
    logic [63:0] dump [$];
    logic [63:0] word [2];
    int          copies [$];
    for (int c = 0; c < running; c++) begin
      for (int w = 0; w < 2; w++) begin
        read_window(MACRO_DUMP, 16 * c + w, word[w]);
        dump.push_back(word[w]);
      end
      check(^word[0] == 1'b0 && ^word[1] == 1'b0 && word[0][59:54] == word[1][59:54],
            $sformatf("channel %0d dump words 0x%016h 0x%016h", c, word[0], word[1]));
    end
    foreach (dump[i]) begin
      copies = dump.find_index(value) with (value == dump[i]);
      if (copies[0] == i && copies.size() > 1) begin
        wrong_words += copies.size() - 1;
        check(1'b0, $sformatf("dump_mem words %0d and %0d both read 0x%016h",
                              16 * (copies[0] / 2) + copies[0] % 2,
                              16 * (copies[1] / 2) + copies[1] % 2, dump[i]));
      end
    end
  endtask

  // The registers of blocked commands are read as plain addresses, so a release without them
  // reads 0 there and fails on these checks.
  task automatic expect_blocked(input int count, input logic [31:0] fault_status);
    expect_reg(REG_COMMAND_ERRORS, count, 32'hFFFF_FFFF, "COMMAND_ERRORS after the upset");
    expect_reg(REG_FAULT_STATUS, fault_status, 32'hFFFF_FFFF, "FAULT_STATUS after the upset");
    check(fault === 1'b1, "fault low after a blocked command");
    write_reg(REG_FAULT_STATUS, 32'hF);
    check(fault === 1'b0, "fault high after FAULT_STATUS was cleared");
  endtask

  // The scrubber upset needs a write-back that waits for its grant, which happens only when the
  // scrubber finds its error while the engine holds the macro. Word 0 of the stopped channel is
  // therefore given a new single error by a start each time the last one has been logged, until
  // the injector has found such a wait. At a fixed interval the scrub pass locks to the update
  // bursts, and at most intervals the error is then always found with the engine idle, so the
  // interval steps from 9 to 13 and a change of the engine's timing moves the search rather
  // than ending it.
  localparam int FIX_INTERVAL = 9;
  localparam int FIX_INTERVALS = 5;
  localparam realtime FIX_SEARCH = 1500.0 * MICROSECOND;

  task automatic plant_error(input int channel, input logic [31:0] inject);
    write_reg(REG_ERROR_INJECT, inject);
    write_reg(channel_address(channel, CH_START), 1);
  endtask

  task automatic plant_until_upset(input int channel, input logic [31:0] inject,
                                   output int planted);
    logic [31:0] data;
    realtime     began;
    planted = 0;
    began = $realtime;
    while (!upset_applied && $realtime - began < FIX_SEARCH) begin
      read_reg(REG_EVENT_COUNT, data);
      if (!upset_applied && data[8:0] == 9'(planted)) begin
        write_reg(REG_SCRUB_INTERVAL, FIX_INTERVAL + planted % FIX_INTERVALS);
        plant_error(channel, inject);
        planted++;
      end
    end

    // wait for the last error to be logged
    began = $realtime;
    do
      read_reg(REG_EVENT_COUNT, data);
    while (data[8:0] < 9'(planted) && $realtime - began < 200.0 * MICROSECOND);
  endtask

  task automatic run_blocked();
    string       site;
    int          running;
    int          stopped;
    int          planted;
    int          earlier_failures;
    realtime     settle;
    logic [15:0] wanted [$];
    logic [31:0] inject;
    watchdog_limit = 3.0e6;
    upset_run = 1'b1;
    if (!$value$plusargs("upset=%s", site))
      site = "";
    running = (site == "fix_gate") ? NUM_CHANNELS - 1 : NUM_CHANNELS / 2;
    stopped = NUM_CHANNELS - 1;
    inject = {1'b1, 3'b000, 8'(16 * stopped), 4'(MACRO_LOOP_STATE_A), 8'd0, 2'b00, 6'd7};

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");
    matched_gains();
    configure_channels(NUM_CHANNELS, MIN_LENGTH);

    // The samples stop at once after a dump upset, so that no later dump covers the word.
    settle = (site == "wrapper_enable") ? 0.0 : 25.0 * MICROSECOND;
    if (site == "fix_gate") begin
      write_reg(channel_address(stopped, CH_CONTROL), control_word[stopped] & ~32'h1);
      start_channels(running);
      upset_wanted = 1'b1;
      sample_reset_pulse(SCRUB_EN, -1.0);
      plant_until_upset(stopped, inject, planted);
      check(upset_applied, "no scrub write-back waited for its grant");
    end else begin
      start_channels(running);
      sample_reset_pulse(0, -1.0);
      wait_time(10.0 * MICROSECOND);
      upset_wanted = 1'b1;
      wait_upset();
      wait_time(settle);
    end
    samp_stop = 1'b1;
    wait_time(2.0 * MICROSECOND);
    write_reg(REG_CONTROL, 0);
    $display("upset %s hit channel %0d", site, upset_channel);

    case (site)
      // an engine read of dump_mem word 0 turned into a write: blocked, and the update holds
      "wrapper_enable": begin
        expect_blocked(1, 32'h9);
        expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after a blocked dump read");
        expect_events('{event_word(EVENT_UNCORRECTABLE, MACRO_DUMP, 16 * upset_channel)}, 1'b1);
        expect_dumps(running);
      end
      // a write of loop_state_a word 0 sent to word 8: blocked, and nothing else follows
      "wrapper_address": begin
        expect_blocked(1, 32'h8);
        expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after a blocked write");
        expect_events(wanted, 1'b1);
        expect_unused_words(upset_channel);
      end
      // The engine's address register sends the word 0 writes of an update to word 8. The
      // golden writes take their own address flops and go through. Words 0 of the loop state and
      // reference keep the previous update, so the next updates fail against the reference and
      // the third reloads the channel from the golden copy.
      "engine_address": begin
        expect_blocked(3, 32'h8);
        expect_reg(REG_RELOAD_COUNT, 1, 32'hFFFF_FFFF, "RELOAD_COUNT after three blocked writes");
        expect_events('{event_word(EVENT_RELOAD, upset_channel, 0)}, 1'b1);
        expect_unused_words(upset_channel);
      end
      // the hold loaded once more from the scrub pipeline while its write-back waited: cancelled,
      // and every planted error is corrected and logged once
      "fix_gate": begin
        expect_blocked(1, 32'h8);
        expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT after a cancelled write-back");
        $display("%0d errors planted in word %0d of loop_state_a", planted, 16 * stopped);
        repeat (planted)
          wanted.push_back(event_word(EVENT_CORRECTED, MACRO_LOOP_STATE_A, 16 * stopped));
        expect_events(wanted, 1'b1);
        earlier_failures = failures;
        check_start_state(stopped, "after the scrubber upset");
        wrong_words += failures - earlier_failures;
      end
      default:
        check(1'b0, {"unknown upset ", site});
    endcase
    for (int c = 0; c < running; c++)
      check_passed_state(c);
    $display("UPSET %s wrong words %0d", site, wrong_words);
  endtask

  // RUN FILLUPSET
  // The injector of the upset bench flips the copy of fill_done in mid-traffic. The fill then
  // stays stopped until CORE_RESET, no client command reaches a macro, and the event log is never
  // granted, so the logger's request must wait. The run needs the upset bench, as the blocked
  // runs do.
  localparam int FILL_RUNNING = NUM_CHANNELS / 2;
  localparam int FILL_PLANTED = 3;
  localparam int FILL_POLLS = 8;

  function automatic logic [31:0] single_error(int channel, int word);
    return {1'b1, 3'b000, 8'(16 * channel + word), 4'(MACRO_LOOP_STATE_A), 8'd0, 2'b00, 6'd7};
  endfunction

  // Each error is written by the next update of its channel and logged once by the update or
  // the scrubber that reads it next.
  task automatic plant_logged(input int channel, inout logic [15:0] wanted [$]);
    logic [31:0] data;
    int          polls;
    write_reg(REG_ERROR_INJECT, single_error(channel, 0));
    polls = 0;
    do begin
      read_reg(REG_ERROR_INJECT, data);
      polls++;
    end while (data[31] && polls < 10);
    check(!data[31], $sformatf("injection into channel %0d never applied", channel));
    wanted.push_back(event_word(EVENT_CORRECTED, MACRO_LOOP_STATE_A, 16 * channel));
  endtask

  task automatic wait_logged(input int count, input string when);
    logic [31:0] data;
    realtime     began;
    began = $realtime;
    do
      read_reg(REG_EVENT_COUNT, data);
    while (data[8:0] < 9'(count) && $realtime - began < 100.0 * MICROSECOND);
    check(data == 32'(count),
          $sformatf("EVENT_COUNT 0x%08h %s, expected %0d waiting and none dropped", data, when,
                    count));
  endtask

  function automatic longint samples_taken();
    return longint'(samples.epochs) * EPOCH_SAMPLES + samples.since_flag;
  endfunction

  task automatic run_fillupset();
    logic [15:0] wanted [$];
    logic [15:0] events [$];
    logic [31:0] data;
    logic [31:0] updates;
    logic [31:0] rate;
    logic [31:0] overruns;
    longint      upset_sample;
    longint      stopped_samples;
    int          most_waiting;
    watchdog_limit = 2.0e6;
    upset_run = 1'b1;

    chip_reset(300.0);
    check_id("after rst_n");
    wait_fill("after rst_n");
    matched_gains();
    configure_channels(FILL_RUNNING, MIN_LENGTH);
    write_reg(REG_SCRUB_INTERVAL, 16);
    start_channels(FILL_RUNNING);
    sample_reset_pulse(SCRUB_EN, -1.0);
    wait_time(10.0 * MICROSECOND);

    // events waiting in the log before the upset
    for (int c = 0; c < FILL_PLANTED; c++)
      plant_logged(c, wanted);
    wait_logged(FILL_PLANTED, "before the upset");
    write_reg(REG_IRQ_STATUS, 32'hF);
    expect_reg(REG_FAULT_STATUS, 0, 32'hFFFF_FFFF, "FAULT_STATUS before the upset");
    expect_reg(REG_COMMAND_ERRORS, 0, 32'hFFFF_FFFF, "COMMAND_ERRORS before the upset");
    read_reg(REG_UPDATE_COUNT, data);
    check(data > 0, "no loop update before the upset");

    upset_wanted = 1'b1;
    wait_upset();
    upset_sample = samples_taken();
    wait_time(2.0 * MICROSECOND);

    // the stop is reported once, and the fill stays stopped
    expect_reg(REG_STATUS, 0, 32'h0000_000F, "STATUS after the upset");
    expect_reg(REG_COMMAND_ERRORS, 1, 32'hFFFF_FFFF, "COMMAND_ERRORS after the upset");
    // Bit 2 is left out, because a channel that dumps with no rate since its last dump may be
    // taken as late although no rate follows.
    expect_reg(REG_FAULT_STATUS, 32'h8, 32'hFFFF_FFFB, "FAULT_STATUS after the upset");
    check(fault === 1'b1, "fault low after the upset");
    expect_reg(REG_IRQ_STATUS, 0, 32'h0000_000F, "IRQ_STATUS after the upset");
    read_reg(REG_UPDATE_COUNT, updates);
    read_reg(channel_address(0, CH_CARRIER_RATE), rate);
    write_reg(REG_ERROR_INJECT, single_error(0, 1));
    expect_reg(window_address(MACRO_LOOP_STATE_A, 0, 0), 0, 32'hFFFF_FFFF,
               "window read after the upset");

    // The channels keep dumping, so every dump overruns the one before and raises an event. At
    // most one more event may be counted, and none is dropped, since the log is not full.
    most_waiting = 0;
    for (int i = 0; i < FILL_POLLS; i++) begin
      read_reg(REG_EVENT_COUNT, data);
      if (int'(data[8:0]) > most_waiting)
        most_waiting = int'(data[8:0]);
      check(data[8:0] >= 9'(FILL_PLANTED) && data[8:0] <= 9'(FILL_PLANTED + 1),
            $sformatf("EVENT_COUNT shows %0d waiting after the upset, expected %0d or %0d",
                      data[8:0], FILL_PLANTED, FILL_PLANTED + 1));
      check(data[31:16] == 0, $sformatf("EVENT_COUNT shows %0d dropped after the upset",
                                        data[31:16]));
    end
    $display("fill upset: at most %0d events waiting after the upset", most_waiting);

    // no update, rate or stored word while the fill is stopped
    expect_reg(REG_UPDATE_COUNT, updates, 32'hFFFF_FFFF, "UPDATE_COUNT while the fill is stopped");
    expect_reg(REG_RELOAD_COUNT, 0, 32'hFFFF_FFFF, "RELOAD_COUNT while the fill is stopped");
    expect_reg(channel_address(0, CH_CARRIER_RATE), rate, 32'hFFFF_FFFF,
               "CARRIER_RATE of channel 0 while the fill is stopped");
    read_reg(REG_ERROR_INJECT, data);
    check(data[31], "ERROR_INJECT applied while the fill is stopped");
    check_id("while the fill is stopped");

    // every lost dump is counted with its samples
    samp_stop = 1'b1;
    stopped_samples = samples_taken() - upset_sample;
    wait_time(2.0 * MICROSECOND);
    read_reg(REG_OVERRUN_COUNT, overruns);
    check(overruns >= FILL_RUNNING
          && overruns <= FILL_RUNNING * (stopped_samples / MIN_LENGTH + 1),
          $sformatf("OVERRUN_COUNT %0d after %0d samples with %0d channels at N_min", overruns,
                    stopped_samples, FILL_RUNNING));
    expect_reg(REG_LOST_SAMPLES, overruns * MIN_LENGTH, 32'hFFFF_FFFF,
               "LOST_SAMPLES while the fill is stopped");
    expect_reg(REG_EVENT_COUNT, 32'(most_waiting), 32'hFFFF_01FF,
               "EVENT_COUNT with the samples stopped");
    $display("fill upset: %0d overruns in %0d samples", overruns, stopped_samples);

    // CORE_RESET restarts the fill and clears the log
    write_reg(REG_ERROR_INJECT, 0);
    write_reg(REG_FAULT_STATUS, 32'hF);
    check(fault === 1'b0, "fault high after FAULT_STATUS was cleared");
    write_reg(REG_CONTROL, CORE_RESET | SCRUB_EN);
    write_reg(REG_CONTROL, SCRUB_EN);
    wait_fill("after CORE_RESET");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0000_0008, "IRQ_STATUS after the new fill");
    expect_reg(REG_EVENT_COUNT, 0, 32'hFFFF_01FF, "EVENT_COUNT after the new fill");

    // the chip tracks and logs again
    samp_stop = 1'b0;
    start_channels(FILL_RUNNING);
    sample_reset_pulse(SCRUB_EN, -1.0);
    wait_time(10.0 * MICROSECOND);
    read_reg(REG_UPDATE_COUNT, data);
    check(data > 0, "no loop update after CORE_RESET");
    wanted = {};
    plant_logged(FILL_RUNNING - 1, wanted);
    wait_logged(1, "after CORE_RESET");
    pop_events(events);
    compare_event_order(events, wanted);
    expect_reg(REG_FAULT_STATUS, 0, 32'hFFFF_FFFF, "FAULT_STATUS after CORE_RESET");
  endtask

  // TEST MODE
  // With test_mode high clk_core clocks the sample domain through its test clock mux, so the epoch
  // pin pulses once every 16,368 core cycles while clk_samp is stopped.
  task automatic run_testmode();
    int cycles;
    int pulses;
    int first;
    watchdog_limit = 2.0e6;
    samp_stop = 1'b1;
    test_mode = 1'b1;
    chip_reset(300.0);
    cycles = 0;
    pulses = 0;
    first = -1;
    while (pulses < 3 && cycles < 3 * EPOCH_SAMPLES + 100) begin
      @(posedge clk_core);
      #(0.5);
      cycles++;
      if (epoch) begin
        pulses++;
        if (first < 0)
          first = cycles;
        else
          check(cycles - first == (pulses - 1) * EPOCH_SAMPLES,
                $sformatf("epoch pulse %0d at core cycle %0d, expected %0d", pulses, cycles,
                          first + (pulses - 1) * EPOCH_SAMPLES));
      end
    end
    check(pulses == 3, $sformatf("%0d epoch pulses in test mode over %0d core cycles", pulses, cycles));
    check(fe_agc == 4'b0000, "fe_agc high in test mode with the reset levels");
    flush_chains();
    if (scanned) begin
      // The chains have shown that every scanned flop takes clk_core while scan_en is high; the
      // register check below needs a design whose registers keep their function in shift.
      wait_fill("after the scan flush and reset");
      check_id("after the scan flush and reset");
    end else
      check_gates_in_shift();
    samp_stop = 1'b0;
  endtask

  // SCAN FLUSH
  // The RTL ties scan_out low and has no chains; on the layout's netlist scan_en also selects
  // the chains, so the register check of check_gates_in_shift cannot hold there. With test_mode
  // and scan_en high, ones and then zeros are shifted in at scan_in for FLUSH_EDGES edges each,
  // more than the longest chain. All six scan_out pins then follow scan_in on a netlist with
  // chains, and stay low on one without; anything else fails. While the flush runs and until the
  // reset after it, the SRAM models' enable check and the pin monitors are not judged
  // (paprika_tb_pkg::scan_flush), since outputs and macro pins then carry chain contents.
  localparam int FLUSH_EDGES = 4096;
  bit scanned;

  task automatic flush_chains();
    logic [5:0] after_ones;
    logic [5:0] after_zeros;
    @(negedge clk_core);
    scan_flush = 1'b1;
    scan_in = 6'b111111;
    scan_en = 1'b1;
    repeat (FLUSH_EDGES)
      @(negedge clk_core);
    after_ones = scan_out;
    scan_in = 6'b000000;
    repeat (FLUSH_EDGES)
      @(negedge clk_core);
    after_zeros = scan_out;
    scan_en = 1'b0;
    test_mode = 1'b0;
    chip_reset(300.0);
    scan_flush = 1'b0;
    scanned = after_ones === 6'b111111;
    check((after_ones === 6'b111111 || after_ones === 6'b000000) && after_zeros === 6'b000000,
          $sformatf("scan_out %b after %0d edges of ones and %b after as many zeros", after_ones,
                    FLUSH_EDGES, after_zeros));
    if (scanned)
      $display("scan flush: scan_out %b after ones, %b after zeros: chains present", after_ones,
               after_zeros);
    else
      $display("scan flush: scan_out %b after ones, %b after zeros: no chains", after_ones,
               after_zeros);
  endtask

  // CLOCK GATES IN SHIFT
  // With test_mode and scan_en high every clock gate must pass clk_core. The setting and counter
  // banks of the register file load without a hold term of their own, so for SHIFT_EDGES edges
  // each setting takes the write data of the last frame and each counter counts. Those banks
  // are written with other values first and read back afterwards in use. The other gated banks
  // hold or reload their contents under terms of their own, so a closed gate there shows only
  // in scan shift.
  localparam int SHIFT_EDGES = 4;
  localparam logic [31:0] SHIFT_PATTERN = 32'hA5C3_5A3C;

  register_t gated_settings [$] = '{
    '{REG_GAIN_CARRIER_1, 32'h0003_FFFF, "GAIN_CARRIER_1"},
    '{REG_GAIN_CARRIER_2, 32'h0003_FFFF, "GAIN_CARRIER_2"},
    '{REG_GAIN_CODE_1,    32'h0003_FFFF, "GAIN_CODE_1"},
    '{REG_GAIN_CODE_2,    32'h0003_FFFF, "GAIN_CODE_2"},
    '{REG_REF_SHIFT,      32'h1F1F_1F1F, "REF_SHIFT"},
    '{REG_BOUND_CARRIER,  32'h7FFF_FFFF, "BOUND_CARRIER"},
    '{REG_BOUND_CODE,     32'h7FFF_FFFF, "BOUND_CODE"},
    '{REG_SCRUB_INTERVAL, 32'h0000_FFFF, "SCRUB_INTERVAL"},
    '{REG_ERROR_INJECT,   32'h0FFF_7F3F, "ERROR_INJECT"},
    '{REG_AGC_LEVEL,      32'hFFFF_FFFF, "AGC_LEVEL"}
  };

  function automatic logic [31:0] clamped_length(logic [31:0] written);
    if (written < 32'(MIN_LENGTH))
      return MIN_LENGTH;
    if (written > 32'(EPOCH_SAMPLES))
      return EPOCH_SAMPLES;
    return written;
  endfunction

  task automatic check_gates_in_shift();
    logic [3:0] channel_offsets [4] = '{CH_INT_LENGTH, CH_CARRIER_CENTER, CH_CODE_CENTER,
                                        CH_CODE_INIT};
    logic [31:0] channel_masks [4] = '{32'h0000_3FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                       32'h7FFF_FFFF};
    logic [31:0] value;
    wait_fill("before the shift check");

    // other values first, then the pattern as the last frame's write data
    foreach (gated_settings[i])
      write_reg(gated_settings[i].address, ~SHIFT_PATTERN & gated_settings[i].mask);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        write_reg(channel_address(c, channel_offsets[k]), 32'(100 + 16 * c + k));
    write_reg(15'h001A, SHIFT_PATTERN);

    // scan_en changes only while clk_core is low, so the gates pass exactly SHIFT_EDGES edges
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (2)
      @(negedge clk_core);
    scan_en = 1'b1;
    repeat (SHIFT_EDGES)
      @(negedge clk_core);
    scan_en = 1'b0;
    repeat (2)
      @(negedge clk_core);
    test_mode = 1'b0;
    host.last_rise = $realtime;

    foreach (gated_settings[i])
      expect_reg(gated_settings[i].address, SHIFT_PATTERN & gated_settings[i].mask,
                 32'hFFFF_FFFF, {gated_settings[i].name, " after scan_en"});
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < 4; k++) begin
        value = (k == 0) ? clamped_length(SHIFT_PATTERN) : SHIFT_PATTERN & channel_masks[k];
        expect_reg(channel_address(c, channel_offsets[k]), value, 32'hFFFF_FFFF,
                   $sformatf("channel %0d register %0d after scan_en", c, channel_offsets[k]));
      end
    expect_reg(REG_UPDATE_COUNT, SHIFT_EDGES, 32'hFFFF_FFFF, "UPDATE_COUNT after scan_en");
    expect_reg(REG_OVERRUN_COUNT, SHIFT_EDGES, 32'hFFFF_FFFF, "OVERRUN_COUNT after scan_en");
    expect_reg(REG_RELOAD_COUNT, SHIFT_EDGES, 32'hFFFF_FFFF, "RELOAD_COUNT after scan_en");
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "track";
    power_up();
    case (test)
      "track", "workload", "wronggain", "upset", "scrub", "overflow":
        replay_case(test);
      "resets":
        run_resets();
      "spi":
        run_spi();
      "mbist":
        run_mbist();
      "restart":
        run_restart();
      "scrubrace":
        run_scrubrace();
      "testmode":
        run_testmode();
      "blocked":
        run_blocked();
      "fillupset":
        run_fillupset();
      default:
        check(1'b0, {"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
