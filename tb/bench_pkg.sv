// Testbench packet and status arithmetic

`ifndef BENCH_PKG_SV
`define BENCH_PKG_SV

package bench_pkg;

  // configuration packets
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_MEMORY = 2;

  // status word types
  localparam int TYPE_NOTICE = 1;
  localparam int TYPE_LOW = 2;
  localparam int TYPE_HIGH = 3;
  localparam int TYPE_END = 4;
  localparam int TYPE_ERROR = 5;

  localparam logic [31:0] RESET_NOTICE = 32'h15EE_D0D0;

  localparam int MAX_SAMPLES = 1 << 18;

  typedef logic [31:0] word_queue_t [$];

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COARSE_DELAY = 8'h02;
  localparam logic [7:0] REG_GAIN_A = 8'h03;
  localparam logic [7:0] REG_GAIN_B = 8'h04;
  localparam logic [7:0] REG_SHIFT = 8'h05;
  localparam logic [7:0] REG_SHIFT_FRACTION = 8'h09;
  localparam logic [7:0] REG_EQ_CONTROL = 8'h06;
  localparam logic [7:0] REG_LOOP_CONTROL = 8'h07;
  localparam logic [7:0] REG_CAL_CONTROL = 8'h08;
  localparam logic [7:0] REG_SHAPE_A = 8'h10;
  localparam logic [7:0] REG_SHAPE_B = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_RESTARTS = 8'h21;
  localparam logic [7:0] REG_DISCARDS = 8'h22;
  localparam logic [7:0] REG_CAL_RESULT = 8'h23;
  localparam logic [7:0] REG_EVENTS = 8'h24;
  localparam logic [7:0] REG_LOOP_STATE = 8'h25;
  localparam logic [7:0] REG_TAP = 8'h40;

  // CONTROL bits
  localparam logic [31:0] CTRL_LMS = 32'h01;
  localparam logic [31:0] CTRL_LOOP = 32'h02;
  localparam logic [31:0] CTRL_MARK = 32'h04;
  localparam logic [31:0] CTRL_CAL = 32'h08;
  localparam logic [31:0] CTRL_CAPTURE = 32'h10;
  localparam logic [31:0] CTRL_CLEAR = 32'h20;
  localparam logic [31:0] CTRL_HOLD = 32'h40;
  localparam logic [31:0] CTRL_HOLD_ON_LOSS = 32'h80;

  // ID without the tap count: block 0xDE30, revision 4
  localparam logic [31:0] ID_BASE = 32'hDE30_0400;

  // reset values of the shift steps, -65536/7 for A and +65536/7 for B
  localparam logic [31:0] SHIFT_RESET = 32'h2492_DB6D;
  localparam logic [31:0] SHIFT_FRACTION_RESET = 32'h0007_0205;

  // STATUS bits
  localparam int ST_A_VALID = 0;
  localparam int ST_B_VALID = 1;
  localparam int ST_CALIBRATED = 2;
  localparam int ST_CAL_BUSY = 3;
  localparam int ST_CAPTURE_BUSY = 4;
  localparam int ST_ABORTED = 5;
  localparam int ST_FAILED = 6;

  // capture memories: delay record in the first two of each carrier, shift record in the last two
  localparam int MEM_SAMPLE_A = 0;
  localparam int MEM_SAMPLE_B = 4;
  localparam int MEM_SHIFT_RECORD = 2;
  localparam int MEM_SYMBOL = 8;
  localparam int RECORD_SAMPLES = 1024;

  // calibrator lags and sums
  localparam int LAG_MIN = -8;
  localparam int LAG_MAX = 7;
  localparam int LAG_FIRST = 8;
  localparam int LAG_LAST = 1015;
  localparam int PHASE_FIRST = 16;
  localparam int PHASE_LAST = 1007;

  function automatic logic [31:0] make_header(int op, int count, logic [7:0] address);
    logic [31:0] word;
    logic [1:0] count_field;
    count_field = 2'(count - 1);
    word = {8'hA5, 2'(op), count_field, address, 4'h0, 8'h00};
    word[7:0] = ~(word[31:24] ^ word[23:16] ^ word[15:8]);
    return word;
  endfunction

  function automatic bit header_ok(logic [31:0] word);
    return word[31:24] == 8'hA5 && word[23:22] != 2'd3 && word[11:8] == 4'h0
        && word[7:0] == ~(word[31:24] ^ word[23:16] ^ word[15:8]);
  endfunction

  function automatic logic [31:0] memory_parameter(int memory, int first, int words);
    return {4'(memory), 4'h0, 8'(first), 8'h00, 8'(words - 1)};
  endfunction

  function automatic int word_type(logic [31:0] word);
    return int'(word[31:28]);
  endfunction

  function automatic int saturate(int value, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int decision(int y);
    int level;
    level = 2 * (y >>> 8) + 1;
    if (level > 7) return 7;
    if (level < -7) return -7;
    return level;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // soft values of one component, {L2, L1, L0}
  function automatic logic [15:0] soft_component(int y);
    int l0;
    int l1;
    int l2;
    l0 = saturate(y >>> 5, 6);
    l1 = saturate((512 - magnitude(y)) >>> 5, 5);
    l2 = saturate((256 - magnitude(magnitude(y) - 512)) >>> 5, 5);
    return {5'(l2), 5'(l1), 6'(l0)};
  endfunction

  // One component of a captured pair holds y[11:4] and sat_8(e). The four
  // dropped bits of y come back from the error unless the error saturated,
  // so every y that the pair allows is tried against the soft word.
  function automatic bit component_matches(logic [7:0] y_high, logic [7:0] error, logic [15:0] soft_value);
    int base;
    int y;
    int e;
    base = 16 * int'($signed(y_high));
    for (int r = 0; r < 16; r++) begin
      y = base + r;
      e = saturate(saturate(y - 128 * decision(y), 9), 8);
      if (e == int'($signed(error)) && soft_component(y) == soft_value) return 1;
    end
    return 0;
  endfunction

  // captured pair {y_q[11:4], y_i[11:4], e_q, e_i} against a soft word
  function automatic bit pair_matches(logic [31:0] pair, logic [31:0] soft_word);
    return component_matches(pair[23:16], pair[7:0], soft_word[15:0])
        && component_matches(pair[31:24], pair[15:8], soft_word[31:16]);
  endfunction

  // stateless mixer for repeatable traffic
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // G_B turned by 1/64 rad in three shears, each from the one before and held to 12 bits
  function automatic logic [31:0] rotate_gain(logic [31:0] gain, bit positive);
    int re;
    int im;
    int sign;
    re = int'($signed(gain[11:0]));
    im = int'($signed(gain[27:16]));
    sign = positive ? 1 : -1;
    re = saturate(re - sign * ((im + 64) >>> 7), 12);
    im = saturate(im + sign * ((re + 32) >>> 6), 12);
    re = saturate(re - sign * ((im + 64) >>> 7), 12);
    return {4'h0, 12'(im), 4'h0, 12'(re)};
  endfunction

  // sine table, 256 entries a turn, built from the quarter wave
  function automatic int quarter_wave(int i);
    real value;
    value = 511.0 * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 256.0);
    return $rtoi(value + 0.5);
  endfunction

  function automatic int table_sine(int index);
    int a;
    int value;
    a = index & 127;
    value = a < 64 ? quarter_wave(a) : quarter_wave(127 - a);
    return (index & 128) != 0 ? -value : value;
  endfunction

  function automatic int table_cosine(int index);
    return table_sine(index + 64);
  endfunction

  // (re + j im) * (cos + j sin) >>> 9 at a table index, not saturated
  function automatic void turn_sample(input int re, input int im, input int index, output int turned_re,
                                      output int turned_im);
    turned_re = (re * table_cosine(index) - im * table_sine(index)) >>> 9;
    turned_im = (re * table_sine(index) + im * table_cosine(index)) >>> 9;
  endfunction

  // nearest integer, halves away from zero
  function automatic int nearest(real value);
    return value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
  endfunction

endpackage

`endif
