`timescale 1ns/1ps

package paprika_tb_pkg;

  // REGISTER MAP
  localparam logic [14:0] REG_ID             = 15'h0000;
  localparam logic [14:0] REG_CONTROL        = 15'h0001;
  localparam logic [14:0] REG_STATUS         = 15'h0002;
  localparam logic [14:0] REG_IRQ_STATUS     = 15'h0003;
  localparam logic [14:0] REG_IRQ_ENABLE     = 15'h0004;
  localparam logic [14:0] REG_FAULT_STATUS   = 15'h0005;
  localparam logic [14:0] REG_MBIST_CONTROL  = 15'h0006;
  localparam logic [14:0] REG_MBIST_STATUS   = 15'h0007;
  localparam logic [14:0] REG_GAIN_CARRIER_1 = 15'h0008;
  localparam logic [14:0] REG_GAIN_CARRIER_2 = 15'h0009;
  localparam logic [14:0] REG_GAIN_CODE_1    = 15'h000A;
  localparam logic [14:0] REG_GAIN_CODE_2    = 15'h000B;
  localparam logic [14:0] REG_DISC_SHIFT     = 15'h000C;
  localparam logic [14:0] REG_REF_SHIFT      = 15'h000D;
  localparam logic [14:0] REG_BOUND_CARRIER  = 15'h000E;
  localparam logic [14:0] REG_BOUND_CODE     = 15'h000F;
  localparam logic [14:0] REG_SCRUB_INTERVAL = 15'h0010;
  localparam logic [14:0] REG_ERROR_INJECT   = 15'h0011;
  localparam logic [14:0] REG_MEAS_PERIOD    = 15'h0012;
  localparam logic [14:0] REG_MEAS_STATUS    = 15'h0013;
  localparam logic [14:0] REG_AGC_LEVEL      = 15'h0014;
  localparam logic [14:0] REG_MAG_COUNT_01   = 15'h0015;
  localparam logic [14:0] REG_MAG_COUNT_23   = 15'h0016;
  localparam logic [14:0] REG_EVENT_COUNT    = 15'h0017;
  localparam logic [14:0] REG_EVENT_POP      = 15'h0018;
  localparam logic [14:0] REG_EPOCH_COUNT    = 15'h0019;
  localparam logic [14:0] REG_UPDATE_COUNT   = 15'h0020;
  localparam logic [14:0] REG_UPDATE_CYCLES  = 15'h0021;
  localparam logic [14:0] REG_DUMP_TO_RATE   = 15'h0022;
  localparam logic [14:0] REG_LOST_SAMPLES   = 15'h0023;
  localparam logic [14:0] REG_OVERRUN_COUNT  = 15'h0024;
  localparam logic [14:0] REG_RELOAD_COUNT   = 15'h0025;
  localparam logic [14:0] REG_COUNTER_CLEAR  = 15'h0026;
  localparam logic [14:0] REG_COMMAND_ERRORS = 15'h0027;

  localparam logic [3:0] CH_CONTROL        = 4'h0;
  localparam logic [3:0] CH_START          = 4'h1;
  localparam logic [3:0] CH_INT_LENGTH     = 4'h2;
  localparam logic [3:0] CH_CARRIER_CENTER = 4'h3;
  localparam logic [3:0] CH_CODE_CENTER    = 4'h4;
  localparam logic [3:0] CH_CODE_INIT      = 4'h5;
  localparam logic [3:0] CH_CARRIER_RATE   = 4'h6;
  localparam logic [3:0] CH_CODE_RATE      = 4'h7;
  localparam logic [3:0] CH_STATUS         = 4'h8;

  // CONTROL BITS
  localparam logic [31:0] CORE_RESET   = 32'h1;
  localparam logic [31:0] SAMPLE_RESET = 32'h2;
  localparam logic [31:0] SCRUB_EN     = 32'h4;

  // MACROS IN THE MEMORY WINDOW
  localparam int MACRO_LOOP_STATE_A = 0;
  localparam int MACRO_LOOP_STATE_B = 1;
  localparam int MACRO_GOLDEN_A     = 2;
  localparam int MACRO_GOLDEN_B     = 3;
  localparam int MACRO_DUMP         = 4;
  localparam int MACRO_REF_STATE    = 5;
  localparam int MACRO_MEAS_BANK0   = 6;
  localparam int MACRO_MEAS_BANK1   = 7;
  localparam int MACRO_EVENT_LOG    = 8;
  localparam int MACRO_COUNT        = 9;

  function automatic string macro_name(int macro);
    case (macro)
      MACRO_LOOP_STATE_A: return "loop_state_a";
      MACRO_LOOP_STATE_B: return "loop_state_b";
      MACRO_GOLDEN_A:     return "golden_a";
      MACRO_GOLDEN_B:     return "golden_b";
      MACRO_DUMP:         return "dump_mem";
      MACRO_REF_STATE:    return "ref_state";
      MACRO_MEAS_BANK0:   return "meas_bank0";
      MACRO_MEAS_BANK1:   return "meas_bank1";
      MACRO_EVENT_LOG:    return "event_log";
      default:            return "";
    endcase
  endfunction

  // EVENT KINDS
  localparam int EVENT_RELOAD        = 1;
  localparam int EVENT_CORRECTED     = 2;
  localparam int EVENT_UNCORRECTABLE = 3;
  localparam int EVENT_OVERRUN       = 4;

  function automatic int minimum_length(int channels);
    return (24 * channels * 1000 + 8146 - 1) / 8146;
  endfunction

  // The build's channel count. Every run checks it against ID before it relies on it.
  localparam int NUM_CHANNELS = 8;
  localparam int MIN_LENGTH = minimum_length(NUM_CHANNELS);   // N_min
  localparam int METAL_REVISION = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h50A7_0000 + 256 * METAL_REVISION + NUM_CHANNELS;
  localparam int EPOCH_SAMPLES = 16368;

  function automatic logic [14:0] channel_address(int channel, logic [3:0] offset);
    return 15'h0100 + 15'(16 * channel) + 15'(offset);
  endfunction

  function automatic logic [14:0] window_address(int macro, int word, int half);
    return 15'h1000 + 15'(512 * macro) + 15'(2 * word) + 15'(half);
  endfunction

  // CODES
  function automatic logic [63:0] secded64(logic [56:0] data);
    logic [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int check = 0; check < 6; check++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++)
        if ((position & (1 << check)) != 0 && position != (1 << check))
          parity ^= word[position];
      word[1 << check] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [31:0] secded32(logic [25:0] data);
    logic [31:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int check = 0; check < 5; check++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 32; position++)
        if ((position & (1 << check)) != 0 && position != (1 << check))
          parity ^= word[position];
      word[1 << check] = parity;
    end
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic logic [15:0] event_word(int kind, int upper, int lower);
    logic [14:0] body;
    body = {3'(kind), 4'(upper), 8'(lower)};
    return {^body, body};
  endfunction

  function automatic logic [31:0] with_parity31(logic [30:0] body);
    return {^body, body};
  endfunction

  // START STATE WORDS
  // Word order follows the update's read order: loop_state_a 0 and 1, loop_state_b, golden_a 0
  // and 1, golden_b, ref_state 0 and 1.
  typedef struct {
    logic [31:0] rate;
    logic [24:0] integrator;
    logic [31:0] code_rate;
    logic [24:0] code_integrator;
    logic [24:0] ref_integrator;
    logic [24:0] ref_code_integrator;
    logic [1:0]  count;
  } loop_state_t;

  function automatic logic [63:0] carrier_word0(loop_state_t state);
    return secded64(57'({state.count, state.rate}));
  endfunction

  function automatic logic [63:0] carrier_word1(loop_state_t state);
    return secded64(57'(state.integrator));
  endfunction

  function automatic logic [63:0] code_word(loop_state_t state);
    return secded64({state.code_integrator, state.code_rate});
  endfunction

  function automatic logic [31:0] ref_word(logic [24:0] integrator);
    return secded32(26'(integrator));
  endfunction

  // LOOP ARITHMETIC
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint field18(logic [63:0] word, int low);
    logic [17:0] bits;
    bits = word[low +: 18];
    return longint'($signed(bits));
  endfunction

  typedef struct {
    longint k1_carrier;
    longint k2_carrier;
    longint k1_code;
    longint k2_code;
    int     shift_carrier;
    int     shift_code;
    int     s1_carrier;
    int     s2_carrier;
    int     s1_code;
    int     s2_code;
    longint bound_carrier;
    longint bound_code;
  } loop_settings_t;

  typedef struct {
    logic [31:0] rate;
    longint      integrator;
    logic [31:0] code_rate;
    longint      code_integrator;
    longint      ref_integrator;
    longint      ref_code_integrator;
    logic        pass;
  } loop_result_t;

  function automatic longint signed_difference(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return longint'($signed(difference));
  endfunction

  // One update as the loop update equations define it, for a state that passes or fails
  // without reaching a reload.
  function automatic loop_result_t loop_update(loop_settings_t settings, logic [63:0] dump_i,
                                               logic [63:0] dump_q, logic [31:0] center,
                                               logic [31:0] code_center, longint integrator,
                                               longint code_integrator, longint ref_integrator,
                                               longint ref_code_integrator);
    loop_result_t result;
    longint ie, ip, il, qe, qp, ql;
    longint ec, ed;
    logic [31:0] ref_rate, ref_code_rate;
    ie = field18(dump_i, 36);
    ip = field18(dump_i, 18);
    il = field18(dump_i, 0);
    qe = field18(dump_q, 36);
    qp = field18(dump_q, 18);
    ql = field18(dump_q, 0);
    ec = saturate((ip * qp) >>> settings.shift_carrier, 18);
    ed = saturate(((((ie - il) >>> 1) * ip) + (((qe - ql) >>> 1) * qp)) >>> settings.shift_code, 18);

    result.integrator = saturate(integrator + ((settings.k2_carrier * ec) >>> 12), 25);
    result.rate = center + 32'(result.integrator >>> 4) + 32'((settings.k1_carrier * ec) >>> 16);
    result.code_integrator = saturate(code_integrator + ((settings.k2_code * ed) >>> 12), 25);
    result.code_rate = code_center + 32'(result.code_integrator >>> 4)
                       + 32'((settings.k1_code * ed) >>> 16);

    result.ref_integrator = saturate(ref_integrator + ((ec <<< settings.s2_carrier) >>> 12), 25);
    ref_rate = center + 32'(result.ref_integrator >>> 4) + 32'((ec <<< settings.s1_carrier) >>> 16);
    result.ref_code_integrator = saturate(ref_code_integrator + ((ed <<< settings.s2_code) >>> 12), 25);
    ref_code_rate = code_center + 32'(result.ref_code_integrator >>> 4)
                    + 32'((ed <<< settings.s1_code) >>> 16);

    result.pass = (signed_difference(result.rate, ref_rate) <= settings.bound_carrier)
                  && (signed_difference(ref_rate, result.rate) <= settings.bound_carrier)
                  && (signed_difference(result.code_rate, ref_code_rate) <= settings.bound_code)
                  && (signed_difference(ref_code_rate, result.code_rate) <= settings.bound_code);
    return result;
  endfunction

  // SCAN FLUSH
  // Set by the bench while scan_en is high in test mode and until the reset that follows. On a
  // netlist with scan chains the flops then hold chain contents, so the SRAM models' enable
  // check and the bench's pin monitors judge nothing while it is set.
  bit scan_flush = 1'b0;

endpackage
