// Demodulator testbench

// The clock period and reset offsets come from plusargs, so delays are not constants.
// verilator lint_off ZERODLY

`include "bench_pkg.sv"
`include "adc_source.sv"

module demod_tb;

  import demod_pkg::*;
  import bench_pkg::*;

  localparam real ADC_HALF_NS = 0.714;
  localparam real BUS_HALF_NS = 0.625;
  localparam int MAX_SOFT = 1 << 18;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_PRINTED = 40;

  // Ports must be quiet from this many edges after a reset asserts.
  localparam int RESET_GATE_EDGES = 2;

  // A reset ends at this edge after its pin rises: two synchronizer flops and
  // two plain flops. The ports act again in the cycle after it.
  localparam int RESET_END_EDGE = 4;

  // CONTROL with the loops on, with bit 7, and with bits 6 and 7
  localparam logic [31:0] RUNNING = CTRL_LMS | CTRL_LOOP;
  localparam logic [31:0] ON_LOSS = RUNNING | CTRL_HOLD_ON_LOSS;
  localparam logic [31:0] HELD_ON_LOSS = ON_LOSS | CTRL_HOLD;

  // sts_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STALL = 2;

  // ports
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              adc_a_clk = 1'b0;
  logic              adc_a_rst_n = 1'b1;
  logic [15:0]       adc_a_data;
  logic              adc_b_clk = 1'b0;
  logic              adc_b_rst_n = 1'b1;
  logic [15:0]       adc_b_data;
  logic              cfg_valid = 1'b0;
  logic              cfg_ready;
  logic [31:0]       cfg_data = '0;
  logic              sts_valid;
  logic              sts_ready = 1'b1;
  logic [31:0]       sts_data;
  logic              soft_valid;
  logic [31:0]       soft_data;
  logic              bus_clk = 1'b0;
  logic              bus_rst_n = 1'b1;
  logic [MBUS_W-1:0] mbus_in = '0;
  logic [MBUS_W-1:0] mbus_out;
  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  logic [15:0]       scan_out;

  demod dut (
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_data  (adc_b_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_data    (cfg_data),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .bus_clk     (bus_clk),
    .bus_rst_n   (bus_rst_n),
    .mbus_in     (mbus_in),
    .mbus_out    (mbus_out),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  adc_source u_source_a (
    .clk   (adc_a_clk),
    .rst_n (adc_a_rst_n),
    .data  (adc_a_data)
  );

  adc_source u_source_b (
    .clk   (adc_b_clk),
    .rst_n (adc_b_rst_n),
    .data  (adc_b_data)
  );

  // run state
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real core_period = 0.714;
  bit running = 1'b1;
  bit aborted = 1'b0;
  int errors = 0;
  int unsigned cycle = 0;
  int cfg_timeout = 4000;
  int status_timeout = 4000;
  bit link_abort = 1'b0;
  int unsigned released_at = 0;
  int sts_mode = READY_ALWAYS;
  bit adc_a_run = 1'b1;
  bit adc_b_run = 1'b1;
  real adc_a_half = ADC_HALF_NS;
  real adc_b_half = ADC_HALF_NS;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= MAX_PRINTED) $display("ERROR %0.3f ns (cycle %0d): %s", now_ns(), cycle, what);
    if (errors == MAX_PRINTED) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
  endfunction

  task automatic abort_run(input string why);
    fail(why);
    aborted = 1'b1;
    $display("BENCH FAIL %s", why);
    $finish;
    wait (1'b0);
  endtask

  // Stop every clock before the verdict, so that no monitor runs after it
  // and the simulation ends on its own.
  task automatic end_run();
    running = 1'b0;
    #5ns;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test_name);
  endtask

  // Assert every reset 1 ps after time zero. A reset that is low from the
  // start gives the asynchronous synchronizer flops no edge to act on.
  initial begin
    #1ps;
    core_rst_n = 1'b0;
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    bus_rst_n = 1'b0;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    while (running) begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // ADC clocks start in one phase and stop low. A drift of N words runs
  // 12 N half periods each 1/12 of a period short (N above 0) or long, so that
  // the clock gains or loses exactly N periods and keeps its phase.
  localparam real DRIFT_NS = 2.0 * ADC_HALF_NS / 12.0;
  int adc_a_drift = 0;
  int adc_b_drift = 0;

  function automatic real drifted_half(input real half, inout int drift);
    if (drift > 0) begin
      drift--;
      return half - DRIFT_NS;
    end
    if (drift < 0) begin
      drift++;
      return half + DRIFT_NS;
    end
    return half;
  endfunction

  initial begin
    #0.1ns;
    while (running) begin
      #(drifted_half(adc_a_half, adc_a_drift) * 1ns);
      if (adc_a_run || adc_a_clk) adc_a_clk = ~adc_a_clk;
    end
  end

  initial begin
    #0.1ns;
    while (running) begin
      #(drifted_half(adc_b_half, adc_b_drift) * 1ns);
      if (adc_b_run || adc_b_clk) adc_b_clk = ~adc_b_clk;
    end
  end

  initial begin
    #0.05ns;
    while (running) begin
      #(BUS_HALF_NS * 1ns);
      bus_clk = ~bus_clk;
    end
  end

  // status link ready
  int unsigned ready_count = 0;

  always @(negedge core_clk) begin
    logic [31:0] draw;
    ready_count++;
    draw = mix(ready_count ^ 32'h5A5A_0000);
    case (sts_mode)
      READY_TOGGLE: sts_ready = draw[7];
      READY_STALL: sts_ready = 1'b0;
      default: sts_ready = 1'b1;
    endcase
  end

  // Set the level at once as well, so that the change does not race the
  // falling-edge process above.
  task automatic ready_mode(input int mode);
    sts_mode = mode;
    if (mode == READY_ALWAYS) sts_ready = 1'b1;
    if (mode == READY_STALL) sts_ready = 1'b0;
  endtask

  // memory bus traffic
  int unsigned bus_count = 0;

  always @(negedge bus_clk) begin
    for (int i = 0; i < MBUS_W / 32; i++) mbus_in[32*i +: 32] = mix(bus_count * 16 + i + 32'h0B05_0000);
    bus_count++;
  end

  // memory bus checks
  logic [MBUS_W-1:0] bus_history [2];
  int bus_low_edges = 0;
  bit bus_tracking = 1'b0;
  bit bus_checked = 1'b0;
  int unsigned bus_words = 0;

  // A reset pulse shorter than a cycle must still reach the domain, so the
  // edges are also counted from the last assertion.
  int bus_since_assert = 1000;

  always @(negedge bus_rst_n) bus_since_assert = 0;

  // edges since the pin rose, so that the first word after the end of the
  // reset is pinned to its edge
  int bus_since_release = 1000;

  always @(posedge bus_rst_n) bus_since_release = 0;

  always @(posedge bus_clk) begin
    if (test_mode === 1'b1) begin
      bus_low_edges = 0;
      bus_tracking = 1'b0;
    end else if (bus_checked && $isunknown(mbus_out)) begin
      fail("mbus_out unknown");
    end else if (bus_low_edges >= RESET_GATE_EDGES || bus_since_assert == RESET_GATE_EDGES) begin
      if (mbus_out !== '0) fail($sformatf("mbus_out not zero %0d edges after bus reset asserted", bus_since_assert));
      bus_tracking = 1'b0;
      bus_checked = 1'b1;
    end else if (bus_checked && !bus_tracking && bus_rst_n === 1'b1) begin
      // The value sampled here was set by the previous edge. The word taken
      // at the first edge after the end of the reset leaves two edges later.
      if (bus_since_release >= RESET_GATE_EDGES && bus_since_release <= RESET_END_EDGE + 1) begin
        if (mbus_out !== '0)
          fail($sformatf("mbus_out not zero after edge %0d from the bus reset release", bus_since_release));
      end else if (bus_since_release == RESET_END_EDGE + 2) begin
        if (mbus_out !== bus_history[1])
          fail($sformatf("first word on mbus_out after the bus reset is %0s, not mbus_in of edge %0d after the release",
                         mbus_out === '0 ? "still zero" : "another word", RESET_END_EDGE + 1));
        bus_tracking = 1'b1;
        $display("[%s] bus: first word out after edge %0d from the release, taken at edge %0d", test_name,
                 bus_since_release, RESET_END_EDGE + 1);
      end else if (bus_since_release > RESET_END_EDGE + 2) begin
        fail("bus reset release not seen by the bus monitor");
        bus_tracking = 1'b1;
      end
    end else if (bus_tracking) begin
      bus_words++;
      if (mbus_out !== bus_history[1]) fail("mbus_out differs from mbus_in of two edges earlier");
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = mbus_in;
    if (bus_rst_n !== 1'b1) bus_low_edges++;
    else bus_low_edges = 0;
    if (bus_since_assert < 1000) bus_since_assert++;
    if (bus_since_release < 1000) bus_since_release++;
  end

  // core side checks and recording
  int core_low_edges = 0;
  bit reset_acted = 1'b0;
  bit held_valid = 1'b0;
  logic [31:0] held_word;
  word_queue_t status_words;
  int unsigned status_cycles [$];

  word_queue_t soft_log;
  int unsigned soft_log_cycles [$];
  bit soft_log_on = 1'b0;
  bit soft_low_required = 1'b0;
  string soft_low_reason = "";
  int unsigned soft_beats = 0;

  logic [31:0] soft_expected [MAX_SOFT];
  bit soft_check_on = 1'b0;
  int soft_expected_count = 0;
  int soft_index = 0;
  int unsigned soft_first_cycle = 0;
  int unsigned soft_last_cycle = 0;

  int core_since_assert = 1000;

  always @(negedge core_rst_n) core_since_assert = 0;

  // In test mode the core runs on scan_clk, and the test-mode steps check the core reset themselves.
  always @(posedge core_clk) begin
    if (test_mode !== 1'b1 && (core_low_edges >= RESET_GATE_EDGES || core_since_assert == RESET_GATE_EDGES)) begin
      reset_acted = 1'b1;
      if (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || soft_valid !== 1'b0)
        fail($sformatf("port active %0d edges after core reset asserted: cfg_ready %b sts_valid %b soft_valid %b",
                       core_since_assert, cfg_ready, sts_valid, soft_valid));
    end

    if (reset_acted) begin
      if ($isunknown({cfg_ready, sts_valid, soft_valid}))
        fail($sformatf("control output unknown: cfg_ready %b sts_valid %b soft_valid %b",
                       cfg_ready, sts_valid, soft_valid));
      if (soft_valid === 1'b1 && $isunknown(soft_data)) fail($sformatf("soft_data unknown: %h", soft_data));
      if (sts_valid === 1'b1 && $isunknown(sts_data)) fail($sformatf("sts_data unknown: %h", sts_data));
    end

    // an offered status word stays until taken
    if (held_valid && core_low_edges == 0 && core_since_assert > RESET_GATE_EDGES + 2) begin
      if (sts_valid !== 1'b1) fail($sformatf("status word %08h withdrawn before it was taken", held_word));
      else if (sts_data !== held_word) fail($sformatf("status word changed from %08h to %08h before it was taken",
                                                      held_word, sts_data));
    end
    held_valid = sts_valid === 1'b1 && sts_ready !== 1'b1;
    held_word = sts_data;

    // In test mode the core runs on scan_clk, and the scan-side tasks take the words.
    if (sts_valid === 1'b1 && sts_ready === 1'b1 && test_mode !== 1'b1) begin
      status_words.push_back(sts_data);
      status_cycles.push_back(cycle);
    end

    if (soft_valid === 1'b1) begin
      soft_beats++;
      if (soft_low_required) fail({"soft_valid high ", soft_low_reason});
      if (soft_log_on) begin
        soft_log.push_back(soft_data);
        soft_log_cycles.push_back(cycle);
      end
      if (soft_check_on && soft_index < soft_expected_count) begin
        if (soft_index == 0) soft_first_cycle = cycle;
        if (soft_data !== soft_expected[soft_index])
          fail($sformatf("soft word %0d: expected %08h, got %08h", soft_index, soft_expected[soft_index], soft_data));
        soft_index++;
        if (soft_index == soft_expected_count) soft_last_cycle = cycle;
      end
    end

    if (core_rst_n !== 1'b1) core_low_edges++;
    else core_low_edges = 0;
    if (core_since_assert < 1000) core_since_assert++;
    cycle <= cycle + 1;
  end

  // core clock steps
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // configuration link
  task automatic send_word(input logic [31:0] word, output int unsigned taken_at);
    int waited;
    waited = 0;
    taken_at = 0;
    cfg_data = word;
    cfg_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (link_abort) break;
      if (cfg_ready === 1'b1) begin
        taken_at = cycle;
        break;
      end
      waited++;
      if (waited > cfg_timeout) abort_run($sformatf("configuration word %08h not taken in %0d cycles", word, cfg_timeout));
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  task automatic send_words(input word_queue_t words, output int unsigned last_taken);
    last_taken = 0;
    foreach (words[i]) begin
      if (link_abort) return;
      send_word(words[i], last_taken);
    end
  endtask

  function automatic logic [31:0] closing(input word_queue_t words);
    logic [31:0] check;
    check = '0;
    foreach (words[i]) check ^= words[i];
    return check;
  endfunction

  function automatic word_queue_t with_closing(input word_queue_t words);
    word_queue_t packet;
    packet = words;
    packet.push_back(closing(words));
    return packet;
  endfunction

  task automatic write_registers(input logic [7:0] address, input word_queue_t values);
    word_queue_t words;
    int unsigned at;
    words = {make_header(OP_WRITE, values.size(), address)};
    foreach (values[i]) words.push_back(values[i]);
    send_words(with_closing(words), at);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    write_registers(address, {value});
  endtask

  // status link
  task automatic next_status(output logic [31:0] word, output int unsigned taken_at);
    int waited;
    waited = 0;
    while (status_words.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > status_timeout) abort_run($sformatf("no status word in %0d cycles", status_timeout));
    end
    word = status_words.pop_front();
    taken_at = status_cycles.pop_front();
  endtask

  task automatic expect_status(input string what, input logic [31:0] expected);
    logic [31:0] word;
    int unsigned at;
    next_status(word, at);
    check_value(what, word, expected);
  endtask

  task automatic expect_notice();
    expect_status("first status word after core reset (reset notice)", RESET_NOTICE);
  endtask

  task automatic expect_error(input int code, input int discards);
    expect_status($sformatf("error word, code %0d", code), {4'(TYPE_ERROR), 12'(code), 16'(discards)});
  endtask

  task automatic expect_quiet(input string what, input int count);
    cycles(count);
    if (status_words.size() != 0) begin
      fail($sformatf("%s: unexpected status word %08h", what, status_words[0]));
      status_words.delete();
      status_cycles.delete();
    end
  endtask

  // Flag and skip notices and error words that arrive inside a response, so
  // that one stray word does not shift every later read.
  task automatic next_response_word(output logic [31:0] word, output int unsigned taken_at);
    forever begin
      next_status(word, taken_at);
      if (word_type(word) != TYPE_NOTICE && word_type(word) != TYPE_ERROR) return;
      fail($sformatf("unexpected status word %08h where response data was due", word));
    end
  endtask

  // Collect one response of data halves and its end word.
  task automatic collect_response(input int values, input logic [15:0] first_address,
                                  output word_queue_t data, output int unsigned end_at);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] last;
    int unsigned at;
    data = {};
    for (int i = 0; i < values; i++) begin
      next_response_word(low, at);
      next_response_word(high, at);
      if (low[31:16] !== {4'(TYPE_LOW), 12'(i)} || high[31:16] !== {4'(TYPE_HIGH), 12'(i)})
        fail($sformatf("response value %0d: halves %08h %08h, expected types 2 and 3 with index %0d",
                       i, low, high, i));
      data.push_back({high[15:0], low[15:0]});
    end
    next_response_word(last, end_at);
    check_value("end of response word", last, {4'(TYPE_END), 12'(values), first_address});
  endtask

  task automatic read_registers(input logic [7:0] address, input int count, output word_queue_t values);
    int unsigned at;
    send_words(with_closing({make_header(OP_READ, count, address)}), at);
    collect_response(count, 16'(address), values, at);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    word_queue_t values;
    read_registers(address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check_value($sformatf("register %02h", address), value, expected);
  endtask

  task automatic read_memory(input int memory, input int first, input int words, output word_queue_t values);
    int unsigned at;
    int per_word;
    per_word = memory == MEM_SYMBOL || memory == MEM_SYMBOL + 1 ? 2 : 1;
    send_words(with_closing({make_header(OP_MEMORY, 1, 8'h00), memory_parameter(memory, first, words)}), at);
    collect_response(per_word * words, 16'(first), values, at);
  endtask

  // core reset, asserted and released off the clock edge
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.3 * 1ns);
    core_rst_n = 1'b0;
    repeat (RESET_GATE_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    status_words.delete();
    status_cycles.delete();
  endtask

  task automatic core_reset_release(input int hold);
    repeat (hold + 1) @(posedge core_clk);
    #(core_period * 0.3 * 1ns);
    core_rst_n = 1'b1;
    released_at = cycle;
    hold_soft_low("before mark calibrated after a core reset");
    @(negedge core_clk);
  endtask

  task automatic bus_release();
    @(posedge bus_clk);
    #0.3ns;
    bus_rst_n = 1'b1;
  endtask

  task automatic bus_reset_pulse(input real offset, input int hold);
    @(posedge bus_clk);
    #(offset * 1ns);
    bus_rst_n = 1'b0;
    repeat (hold) @(posedge bus_clk);
    #(offset * 1ns);
    bus_rst_n = 1'b1;
  endtask

  // ADC resets are released between a falling edge and the next data change
  task automatic adc_release(input bit release_a, input bit release_b);
    if (release_a) @(negedge adc_a_clk);
    else @(negedge adc_b_clk);
    #(ADC_HALF_NS / 4.0 * 1ns);
    if (release_a) adc_a_rst_n = 1'b1;
    if (release_b) adc_b_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic power_up();
    cycles(8);

    // Drop words taken before the reset gate closed
    // The first core_clk edge after the reset asserts may still take a word that the
    // power-up state offers, as the interface allows; the reset notice counts from here.
    status_words.delete();
    status_cycles.delete();

    bus_release();
    core_reset_release(0);
    expect_notice();
    $display("[%s] out of reset at cycle %0d", test_name, cycle);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status);
    int start;
    start = int'(cycle);
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value) return;
      if (int'(cycle) - start > limit)
        abort_run($sformatf("STATUS %08h, waited %0d cycles for bits %08h to be %08h", status, limit, mask, value));
      cycles(limit > 2000 ? 100 : 10);
    end
  endtask

  task automatic wait_soft(input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while (soft_valid !== value) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) abort_run($sformatf("soft_valid not %b within %0d cycles %s", value, limit, what));
    end
  endtask

  // soft_valid must stay low until the stitch is marked calibrated again
  function automatic void hold_soft_low(input string why);
    soft_low_required = 1'b1;
    soft_low_reason = why;
  endfunction

  task automatic mark_now();
    soft_low_required = 1'b0;
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_MARK);
  endtask

  task automatic mark_calibrated();
    logic [31:0] status;
    wait_status(32'h3, 32'h3, 1000, status);
    mark_now();
  endtask

  task automatic start_traffic(input logic [31:0] seed_a, input logic [31:0] seed_b);
    u_source_a.use_random(seed_a);
    u_source_b.use_random(seed_b);
    adc_release(1'b1, 1'b1);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after start");
    $display("[%s] soft stream running at cycle %0d", test_name, cycle);
  endtask

  task automatic check_steady(input int count);
    int unsigned beats;
    beats = soft_beats;
    cycles(count);
    if (soft_beats - beats != count)
      fail($sformatf("soft stream not sustained: %0d beats in %0d cycles", soft_beats - beats, count));
  endtask

  task automatic expect_centre_taps(input string what);
    word_queue_t values;
    for (int k = 0; k < EQ_TAPS; k += 4) begin
      read_registers(REG_TAP + 8'(k), EQ_TAPS - k < 4 ? EQ_TAPS - k : 4, values);
      foreach (values[i])
        check_value($sformatf("%s TAP[%0d]", what, k + i), values[i], k + i == EQ_TAPS / 2 ? 32'h0000_4000 : 32'h0);
    end
  endtask

  // Calibration records of both carriers as read back, each sample {I, Q}
  typedef struct {
    word_queue_t delay_a;
    word_queue_t delay_b;
    word_queue_t shift_a;
    word_queue_t shift_b;
  } records_t;

  // sample n of a record: the earlier (or even) sample of a word in bits 15:0
  function automatic logic [15:0] record_sample(input word_queue_t words, input int n);
    logic [31:0] word;
    word = words[n / 2];
    return n % 2 == 0 ? word[15:0] : word[31:16];
  endfunction

  task automatic read_record(input int memory, output word_queue_t words);
    word_queue_t values;
    words = {};
    for (int m = 0; m < 2; m++) begin
      read_memory(memory + m, 0, 256, values);
      words = {words, values};
    end
  endtask

  task automatic read_records(output records_t records);
    read_record(MEM_SAMPLE_A, records.delay_a);
    read_record(MEM_SAMPLE_B, records.delay_b);
    read_record(MEM_SAMPLE_A + MEM_SHIFT_RECORD, records.shift_a);
    read_record(MEM_SAMPLE_B + MEM_SHIFT_RECORD, records.shift_b);
  endtask

  function automatic logic [31:0] magnitude_estimate(input logic [31:0] re, input logic [31:0] im);
    logic [31:0] magnitude_re;
    logic [31:0] magnitude_im;
    magnitude_re = re[31] ? -re : re;
    magnitude_im = im[31] ? -im : im;
    return magnitude_re > magnitude_im ? magnitude_re + (magnitude_im >> 1) : magnitude_im + (magnitude_re >> 1);
  endfunction

  // sum of x[n] turned by the table at index[n], times conj(y[n + offset]), in 32 bits
  function automatic void record_sum(input word_queue_t x_words, input word_queue_t y_words, input int first,
                                     input int last, input int offset, input int phase_step, input int phase,
                                     output logic [31:0] re, output logic [31:0] im);
    logic [15:0] x;
    logic [15:0] y;
    int turned_re;
    int turned_im;
    int y_re;
    int y_im;
    re = '0;
    im = '0;
    for (int n = first; n <= last; n++) begin
      x = record_sample(x_words, n);
      y = record_sample(y_words, n + offset);
      turn_sample(int'($signed(x[15:8])), int'($signed(x[7:0])), ((phase + n * phase_step) & 32'h0000_FFFF) >> 8,
                  turned_re, turned_im);
      y_re = int'($signed(y[15:8]));
      y_im = int'($signed(y[7:0]));
      re += 32'(turned_re * y_re + turned_im * y_im);
      im += 32'(turned_im * y_re - turned_re * y_im);
    end
  endfunction

  // Redo the lag search and the phase sum on the records read back, with
  // SHIFT and CAL_CONTROL as they stood during the run, and check CAL_RESULT
  // and the outcome in STATUS. The applied lag and the sign of Im E come back
  // for the refresh.
  task automatic check_records(input string what, input records_t records, input logic [31:0] shift,
                               input logic [31:0] minimum, input logic [31:0] status, output int applied,
                               output bit positive);
    logic [31:0] estimates [LAG_MAX - LAG_MIN + 1];
    logic [31:0] re;
    logic [31:0] im;
    logic [31:0] peak;
    logic [31:0] second;
    logic [31:0] at_zero;
    logic [31:0] result;
    int lag;
    int n_a;
    int n_b;
    bit success;

    // lag search over the delay records
    n_a = int'(shift[15:0]);
    n_b = int'(shift[31:16]);
    lag = LAG_MIN;
    peak = '0;
    for (int l = LAG_MIN; l <= LAG_MAX; l++) begin
      record_sum(records.delay_a, records.delay_b, LAG_FIRST, LAG_LAST, l, 2 * (n_a - n_b), 0, re, im);
      estimates[l - LAG_MIN] = magnitude_estimate(re, im);
      if (l == LAG_MIN || estimates[l - LAG_MIN] > peak) begin
        peak = estimates[l - LAG_MIN];
        lag = l;
      end
    end
    second = '0;
    for (int l = LAG_MIN; l <= LAG_MAX; l++)
      if ((l < lag - 2 || l > lag + 2) && estimates[l - LAG_MIN] > second) second = estimates[l - LAG_MIN];
    success = {1'b0, peak} > {second, 1'b0} && peak >= minimum;

    // applied lag: the peak only when it beats lag 0 by a quarter
    at_zero = estimates[-LAG_MIN];
    applied = {1'b0, peak} >= {1'b0, at_zero} + {1'b0, at_zero >> 2} ? lag : 0;

    // phase sum over the shift records at the applied lag
    record_sum(records.shift_a, records.shift_b, PHASE_FIRST, PHASE_LAST, 2 * applied, 0, 2 * applied * n_b, re, im);
    positive = !im[31] && im != 0;
    $display("[%s] %s: records give peak lag %0d, applied %0d, peak %0d, lag 0 %0d, second %0d, %0s, E %0d %0s %0dj",
             test_name, what, lag, applied, peak, at_zero, second, success ? "success" : "failure", $signed(re),
             im[31] ? "-" : "+", im[31] ? -$signed(im) : $signed(im));

    read_register(REG_CAL_RESULT, result);
    check_value($sformatf("%s: CAL_RESULT against the records read back", what), result, {peak[31:8], 8'(lag)});
    if (status[ST_CALIBRATED] !== success || status[ST_FAILED] !== !success)
      fail($sformatf("%s: STATUS %08h, the records give a %0s", what, status, success ? "success" : "margin failure"));
  endtask

  // With a constant on carrier A, every sample of its shift record is the
  // constant turned by the table, at an index 0x10 past the previous sample's.
  task automatic check_shift_steps(input string what, input word_queue_t words, input int re, input int im);
    logic [15:0] turned [256];
    logic [255:0] possible;
    logic [255:0] matching;
    logic [15:0] value;
    int turned_re;
    int turned_im;

    for (int i = 0; i < 256; i++) begin
      turn_sample(re, im, i, turned_re, turned_im);
      turned[i] = {8'(saturate(turned_re, 10) >>> 2), 8'(saturate(turned_im, 10) >>> 2)};
    end
    possible = '1;
    for (int m = 0; m < RECORD_SAMPLES; m++) begin
      value = record_sample(words, m);
      matching = '0;
      foreach (turned[i]) matching[i] = turned[i] == value;
      possible = {possible[239:0], possible[255:240]} & matching;
      if (m == 0) possible = matching;
      if (possible == '0) begin
        fail($sformatf("%s: shift record sample %0d is %04h, not the constant turned 0x10 indices past sample %0d (%04h)",
                       what, m, value, m - 1, m > 0 ? record_sample(words, m - 1) : 16'h0));
        return;
      end
    end
    $display("[%s] %s: %0d shift record samples step by 0x10 table indices", test_name, what, RECORD_SAMPLES);
  endtask

  // vector cases
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) abort_run({"missing vector file ", path});
  endtask

  // Hold both ADCs and reset the core between two vector cases of one run
  task automatic restart_for_case();
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    core_reset_assert();
    soft_check_on = 1'b0;
    soft_index = 0;
    core_reset_release(0);
    expect_notice();
  endtask

  task automatic run_vectors(input string name, input bit check_taps, input bit first);
    string folder;
    logic [31:0] meta [8];
    logic [31:0] config_words [MAX_CONFIG];
    logic [31:0] taps [32];
    word_queue_t packet;
    word_queue_t values;
    int unsigned at;
    int samples;
    int soft_count;
    int tap_count;
    int limit;

    if (!first) restart_for_case();
    folder = {cases_dir, "/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "adc_a.hex"});
    require_file({folder, "adc_b.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "soft.hex"});
    if (check_taps) require_file({folder, "taps.hex"});

    foreach (meta[i]) meta[i] = 'x;
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    if ($isunknown({meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]})) abort_run("meta.hex is short");
    samples = int'(meta[0]);
    soft_count = int'(meta[2]);
    tap_count = int'(meta[3]);
    $display("[%s] %0d samples, %0d configuration words, %0d soft words, %0d taps, lead-in %0d, %0d taps used",
             test_name, samples, meta[1], soft_count, tap_count, meta[4], meta[5]);
    if (meta[5] != EQ_TAPS) abort_run($sformatf("vectors made for %0d taps, the design has %0d", meta[5], EQ_TAPS));
    if (samples < 1 || samples > MAX_SAMPLES) abort_run("sample count out of range");
    if (meta[1] < 1 || meta[1] > MAX_CONFIG) abort_run("configuration word count out of range");
    if (soft_count < 1 || soft_count > MAX_SOFT) abort_run("soft word count out of range");
    if (check_taps && tap_count != EQ_TAPS) abort_run("taps.hex does not hold one word per tap");

    u_source_a.load({folder, "adc_a.hex"}, samples);
    u_source_b.load({folder, "adc_b.hex"}, samples);
    $readmemh({folder, "config.hex"}, config_words, 0, int'(meta[1]) - 1);
    $readmemh({folder, "soft.hex"}, soft_expected, 0, soft_count - 1);
    if (check_taps) $readmemh({folder, "taps.hex"}, taps, 0, tap_count - 1);

    if (first) power_up();

    // configure, then start both ADCs
    for (int i = 0; i < int'(meta[1]); i++) packet.push_back(config_words[i]);
    send_words(packet, at);
    soft_low_required = 1'b0;
    $display("[%s] configuration sent at cycle %0d", test_name, cycle);
    soft_expected_count = soft_count;
    soft_check_on = 1'b1;
    adc_release(1'b1, 1'b1);

    limit = samples + 4000;
    while (soft_index < soft_count) begin
      cycles(1);
      if (--limit == 0) abort_run($sformatf("only %0d of %0d soft words arrived", soft_index, soft_count));
    end
    $display("[%s] %0d soft words compared, cycles %0d to %0d", test_name, soft_count, soft_first_cycle,
             soft_last_cycle);
    if (first)
      $display("FIGURE symbols_per_clock %0.4f", real'(soft_count) / real'(soft_last_cycle - soft_first_cycle + 1));

    while (status_words.size() != 0) begin
      if (word_type(status_words[0]) == TYPE_ERROR) fail($sformatf("configuration rejected: %08h", status_words[0]));
      void'(status_words.pop_front());
      void'(status_cycles.pop_front());
    end

    if (check_taps) begin
      for (int k = 0; k < EQ_TAPS; k += 4) begin
        read_registers(REG_TAP + 8'(k), EQ_TAPS - k < 4 ? EQ_TAPS - k : 4, values);
        foreach (values[i]) check_value($sformatf("TAP[%0d]", k + i), values[i], taps[k + i]);
      end
      $display("[%s] %0d taps read back", test_name, EQ_TAPS);
    end
  endtask

  // Play only the first samples of a case, then zeros, and read the taps once
  // the zeros have filled the equalizer: they must match the model after
  // exactly the updates of those samples.
  task automatic run_early_taps(input string name);
    string folder;
    logic [31:0] meta [8];
    logic [31:0] early [2 + 32];
    logic [31:0] config_words [MAX_CONFIG];
    word_queue_t packet;
    word_queue_t values;
    int unsigned at;
    int unsigned beats;
    int limit;

    restart_for_case();
    folder = {cases_dir, "/", name, "/"};
    require_file({folder, "early.hex"});
    foreach (early[i]) early[i] = 'x;
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    $readmemh({folder, "early.hex"}, early, 0, 1 + EQ_TAPS);
    if ($isunknown(early[1 + EQ_TAPS])) abort_run("early.hex is short");
    $readmemh({folder, "config.hex"}, config_words, 0, int'(meta[1]) - 1);
    u_source_a.load({folder, "adc_a.hex"}, early[0]);
    u_source_b.load({folder, "adc_b.hex"}, early[0]);
    $display("[%s] first %0d samples of %s, then zeros", test_name, early[0], name);

    // configure and start, checking the soft words that the zeros do not reach yet
    for (int i = 0; i < int'(meta[1]); i++) packet.push_back(config_words[i]);
    send_words(packet, at);
    soft_low_required = 1'b0;
    soft_expected_count = int'(early[1]);
    soft_check_on = 1'b1;
    beats = soft_beats;
    adc_release(1'b1, 1'b1);

    // run as many symbols as the whole case, so that every update has landed
    limit = int'(meta[0]) + 4000;
    while (soft_index < soft_expected_count || soft_beats - beats < meta[2]) begin
      cycles(1);
      if (--limit == 0) abort_run($sformatf("only %0d soft words after the first %0d samples", soft_beats - beats,
                                            early[0]));
    end
    $display("[%s] %0d soft words compared, %0d symbols run", test_name, soft_index, soft_beats - beats);

    for (int k = 0; k < EQ_TAPS; k += 4) begin
      read_registers(REG_TAP + 8'(k), EQ_TAPS - k < 4 ? EQ_TAPS - k : 4, values);
      foreach (values[i]) check_value($sformatf("TAP[%0d] after %0d samples", k + i, early[0]), values[i],
                                      early[2 + k + i]);
    end
    $display("[%s] %0d taps read back after the first %0d samples", test_name, EQ_TAPS, early[0]);
  endtask

  // The live_calibration case with CAL_CONTROL 0 and a calibration run
  // started once the stream has settled. The run must pass at lag 0 without a
  // break in soft_valid, and the soft words up to the refresh must be the
  // model's. GAIN_B is read until it changes, and the last read that still
  // shows the old value bounds the refresh from below. calibration.hex gives
  // the range of raw samples in which the records may start, then CAL_RESULT
  // bits 7:0, COARSE_DELAY and GAIN_B after the run.
  localparam int LIVE_SETTLE_WORDS = 500;

  task automatic run_live_calibration();
    string folder;
    logic [31:0] meta [8];
    logic [31:0] outcome [5];
    logic [31:0] config_words [MAX_CONFIG];
    word_queue_t packet;
    records_t records;
    logic [31:0] control;
    logic [31:0] shift;
    logic [31:0] delay;
    logic [31:0] gain;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result;
    int unsigned at;
    int unsigned start_at;
    int unsigned old_at;
    int samples;
    int soft_count;
    int limit;
    int polls;
    int compared;
    int matched_after;
    int applied;
    bit positive;

    restart_for_case();
    folder = {cases_dir, "/live_calibration/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "adc_a.hex"});
    require_file({folder, "adc_b.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "soft.hex"});
    require_file({folder, "calibration.hex"});
    foreach (meta[i]) meta[i] = 'x;
    foreach (outcome[i]) outcome[i] = 'x;
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    $readmemh({folder, "calibration.hex"}, outcome, 0, 4);
    if ($isunknown({meta[0], meta[1], meta[2], meta[5]})) abort_run("meta.hex is short");
    if ($isunknown({outcome[0], outcome[1], outcome[2], outcome[3], outcome[4]})) abort_run("calibration.hex is short");
    samples = int'(meta[0]);
    soft_count = int'(meta[2]);
    if (meta[5] != EQ_TAPS) abort_run($sformatf("vectors made for %0d taps, the design has %0d", meta[5], EQ_TAPS));
    if (samples < 1 || samples > MAX_SAMPLES || meta[1] < 1 || meta[1] > MAX_CONFIG || soft_count < 1
        || soft_count > MAX_SOFT)
      abort_run("meta.hex out of range");
    u_source_a.load({folder, "adc_a.hex"}, samples);
    u_source_b.load({folder, "adc_b.hex"}, samples);
    $readmemh({folder, "config.hex"}, config_words, 0, int'(meta[1]) - 1);
    $readmemh({folder, "soft.hex"}, soft_expected, 0, soft_count - 1);
    $display("[%s] live_calibration: %0d samples, %0d configuration words, %0d soft words", test_name, samples,
             meta[1], soft_count);

    // configure, then start both ADCs and log every soft word
    for (int i = 0; i < int'(meta[1]); i++) packet.push_back(config_words[i]);
    send_words(packet, at);
    write_register(REG_CAL_CONTROL, 32'h0);
    soft_low_required = 1'b0;
    soft_log.delete();
    soft_log_cycles.delete();
    soft_log_on = 1'b1;
    adc_release(1'b1, 1'b1);
    limit = samples + 4000;
    while (soft_log.size() < LIVE_SETTLE_WORDS) begin
      cycles(1);
      if (--limit == 0) abort_run($sformatf("only %0d soft words of the live_calibration case", soft_log.size()));
    end

    // start from CONTROL as the case left it
    read_register(REG_CONTROL, control);
    read_register(REG_SHIFT, shift);
    read_register(REG_COARSE_DELAY, delay);
    read_register(REG_GAIN_B, gain);
    write_register_at(REG_CONTROL, (control & (RUNNING | CTRL_HOLD | CTRL_HOLD_ON_LOSS)) | CTRL_CAL, start_at);
    $display("[%s] calibration started at cycle %0d, soft word %0d, GAIN_B %08h; the case allows records from raw sample %0d to %0d",
             test_name, start_at, soft_log.size(), gain, outcome[0], outcome[1]);
    polls = 0;
    old_at = start_at;
    forever begin
      read_register_timed(REG_GAIN_B, value, at);
      if (value != gain) break;
      old_at = at;
      if (++polls % 16 == 0) begin
        read_register(REG_STATUS, status);
        if (status[ST_CAL_BUSY] !== 1'b1) break;
      end
      if (cycle > start_at + 60000) abort_run("calibration on the live stream still running after 60000 cycles");
    end
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 1000, status);
    $display("[%s] GAIN_B %08h, read at cycle %0d, was %08h in a read closed at cycle %0d; STATUS %08h", test_name,
             value, at, gain, old_at, status);
    cycles(100);
    soft_log_on = 1'b0;

    // outcome
    if (status[ST_ABORTED] !== 1'b0 || status[ST_FAILED] !== 1'b0 || status[ST_CALIBRATED] !== 1'b1)
      fail($sformatf("STATUS %08h after the calibration on the live stream: expected calibrated only", status));
    read_register(REG_CAL_RESULT, result);
    check_value("CAL_RESULT lag on the live stream", {24'h0, result[7:0]}, 32'h0);
    check_value("CAL_RESULT lag on the live stream against calibration.hex", {24'h0, result[7:0]},
                {24'h0, outcome[2][7:0]});
    expect_register(REG_COARSE_DELAY, delay);
    expect_register(REG_COARSE_DELAY, outcome[3]);
    read_register(REG_GAIN_B, value);
    if (value !== rotate_gain(gain, 1'b1) && value !== rotate_gain(gain, 1'b0))
      fail($sformatf("GAIN_B %08h after the calibration on the live stream, from %08h: expected %08h or %08h", value,
                     gain, rotate_gain(gain, 1'b1), rotate_gain(gain, 1'b0)));
    check_value("GAIN_B after the calibration on the live stream against calibration.hex", value, outcome[4]);

    // an unbroken stream, the model's words up to the refresh
    foreach (soft_log_cycles[i])
      if (soft_log_cycles[i] != soft_log_cycles[0] + i) begin
        fail($sformatf("soft_valid low in cycle %0d, during the live stream", soft_log_cycles[0] + i));
        break;
      end
    compared = 0;
    matched_after = 0;
    foreach (soft_log[i]) begin
      if (soft_log_cycles[i] > old_at) begin
        if (i < soft_count && soft_log[i] === soft_expected[i]) matched_after++;
        else break;
      end else if (i >= soft_count) begin
        fail($sformatf("the live_calibration case ends at soft word %0d, before the refresh", soft_count));
        break;
      end else begin
        compared++;
        if (soft_log[i] !== soft_expected[i])
          fail($sformatf("live stream soft word %0d: expected %08h, got %08h", i, soft_expected[i], soft_log[i]));
      end
    end
    $display("[%s] %0d soft words up to cycle %0d against the case, %0d more equal after it", test_name, compared,
             old_at, matched_after);

    read_records(records);
    check_records("live stream", records, shift, 32'h0, status, applied, positive);
    check_value("applied lag that the records give on the live stream", 32'(applied), 32'h0);
    check_value("GAIN_B against the turn that the shift records give", value, rotate_gain(gain, positive));
  endtask

  task automatic run_known_channel();
    run_vectors("known_channel", 1'b1, 1'b1);
    run_early_taps("known_channel");
  endtask

  // The saturation case clips the interpolator both ways in every carrier
  // component, which no other case reaches.
  task automatic run_workload();
    run_vectors("workload", 1'b0, 1'b1);
    run_vectors("saturation", 1'b1, 1'b0);
    run_live_calibration();
  endtask

  // core reset in traffic, in a packet and in a response
  task automatic run_reset_core();
    logic [31:0] value;
    word_queue_t packet;
    word_queue_t values;
    int unsigned at;
    int unsigned expected_at;
    int unsigned bus_before;
    int discards;
    bit sent;

    power_up();
    start_traffic(32'hA000_0001, 32'hB000_0001);
    cycles(100);

    // counters that the core reset must clear
    adc_b_rst_n = 1'b0;
    cycles(20);
    adc_release(1'b0, 1'b1);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the ADC B reset");
    packet = with_closing({make_header(OP_WRITE, 1, REG_CAL_CONTROL), 32'h3333_3333});
    packet[2] ^= 32'h8000_0000;
    send_words(packet, at);
    expect_error(2, 0);
    read_register(REG_RESTARTS, value);
    if (value[31:16] == 16'h0) fail($sformatf("RESTARTS %08h: the ADC B reset was not counted", value));
    read_register(REG_EVENTS, value);
    check_value("EVENTS closing check failures before the core reset", 32'(value[23:16]), 32'h1);

    // in mid-traffic, with a packet waiting for cfg_ready
    $display("[%s] core reset in mid-traffic", test_name);
    core_reset_assert();
    cycles(RESET_GATE_EDGES + 1);
    sent = 1'b0;
    fork
      begin
        write_register(REG_CAL_CONTROL, 32'h1357_9BDF);
        sent = 1'b1;
      end
    join_none
    core_reset_release(20);
    wait (sent);
    expect_notice();
    expect_register(REG_CAL_CONTROL, 32'h1357_9BDF);
    expect_register(REG_DISCARDS, 32'h0);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the configuration was resent");

    // The FIFO flush that follows a core reset is part of the reset, not a restart.
    expect_register(REG_RESTARTS, 32'h0);
    expect_register(REG_EVENTS, 32'h0);

    // in the middle of a configuration packet
    $display("[%s] core reset in a configuration packet", test_name);
    packet = with_closing({make_header(OP_WRITE, 3, REG_SHAPE_A + 8'd1), 32'h0000_0011, 32'h0000_0022,
                            32'h0000_0044});
    foreach (packet[i]) if (header_ok(packet[i]) && i > 0) abort_run("packet tail would pass as a header");
    send_word(packet[0], at);
    send_word(packet[1], at);
    packet = packet[2:$];
    sent = 1'b0;
    discards = 0;
    fork
      begin
        foreach (packet[i]) begin
          send_word(packet[i], at);
          if (at >= released_at && core_rst_n === 1'b1) discards++;
        end
        sent = 1'b1;
      end
    join_none
    core_reset_assert();
    core_reset_release(12);
    wait (sent);
    write_register(REG_CAL_CONTROL, 32'h2468_ACE0);
    expect_notice();
    if (discards > 0) expect_error(1, discards);
    read_registers(REG_SHAPE_A, 4, values);
    foreach (values[i]) check_value($sformatf("SHAPE_A[%0d] after the cut packet", i), values[i],
                                    i == 0 ? 32'd128 : 32'd0);
    expect_register(REG_CAL_CONTROL, 32'h2468_ACE0);
    expect_register(REG_DISCARDS, 32'(discards));
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the configuration was resent");

    // in the middle of a read response, with sts_ready toggling
    $display("[%s] core reset in a read response", test_name);
    ready_mode(READY_TOGGLE);
    sent = 1'b0;
    fork
      begin
        for (int i = 0; i < 3 && !link_abort; i++)
          send_words(with_closing({make_header(OP_READ, 4, REG_GAIN_A + 8'(4 * i))}), at);
        sent = 1'b1;
      end
    join_none
    while (status_words.size() < 5) cycles(1);
    link_abort = 1'b1;
    core_reset_assert();
    wait (sent);
    link_abort = 1'b0;
    sent = 1'b0;
    fork
      begin
        write_register(REG_CAL_CONTROL, 32'h0F0F_1234);
        sent = 1'b1;
      end
    join_none
    core_reset_release(16);
    wait (sent);
    expect_notice();
    expect_register(REG_CAL_CONTROL, 32'h0F0F_1234);
    ready_mode(READY_ALWAYS);
    expect_quiet("after the cut response", 50);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the configuration was resent");
    check_steady(200);

    // Alone, with both ADCs and the bus running: cfg_ready stays low until the
    // reset ends and a header offered in the next cycle is taken at once.
    $display("[%s] core reset with a packet offered in the first cycle after it ends", test_name);
    bus_before = bus_words;
    core_reset_assert();
    core_reset_release(6);
    for (int edge_count = 1; edge_count <= RESET_END_EDGE; edge_count++) begin
      @(posedge core_clk);
      if (cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready %b at edge %0d after the core reset release, before the reset ends", cfg_ready,
                       edge_count));
    end
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_WRITE, 1, REG_CAL_CONTROL), 32'h3C3C_A5A5});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("header offered in the first cycle after the core reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    send_word(packet[2], at);
    expect_notice();
    expect_register(REG_CAL_CONTROL, 32'h3C3C_A5A5);
    expect_register(REG_DISCARDS, 32'h0);
    if (!bus_tracking || bus_words == bus_before) fail("memory bus interrupted by the core reset");
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the core reset alone");
    expect_register(REG_RESTARTS, 32'h0);
    check_steady(100);

    // a pulse of a fifth of a cycle, between two edges
    $display("[%s] core reset pulse shorter than a cycle", test_name);
    write_register(REG_CAL_CONTROL, 32'h0000_5555);
    @(posedge core_clk);
    #(core_period * 0.3 * 1ns);
    core_rst_n = 1'b0;
    #(core_period * 0.2 * 1ns);
    core_rst_n = 1'b1;
    repeat (RESET_GATE_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    hold_soft_low("before mark calibrated after a short core reset");
    status_words.delete();
    status_cycles.delete();
    expect_notice();
    expect_register(REG_CAL_CONTROL, 32'h0000_1000);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the short core reset");
    check_steady(100);

    // Alone, with CONTROL bits 6 and 7 at 1: a read offered in the first cycle
    // after the reset ends shows both at 0, and a loss after it sets nothing.
    $display("[%s] core reset with CONTROL bits 6 and 7 at 1", test_name);
    write_register(REG_CONTROL, HELD_ON_LOSS);
    expect_register(REG_CONTROL, HELD_ON_LOSS);
    cycles(20);
    core_reset_assert();
    core_reset_release(6);
    for (int edge_count = 1; edge_count <= RESET_END_EDGE; edge_count++) begin
      @(posedge core_clk);
      if (cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready %b at edge %0d after the core reset release, before the reset ends", cfg_ready,
                       edge_count));
    end
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_READ, 1, REG_CONTROL)});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("read offered in the first cycle after the core reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    expect_notice();
    collect_response(1, 16'(REG_CONTROL), values, at);
    check_value("CONTROL read in the first cycle after the core reset", values[0], RUNNING);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the core reset with bits 6 and 7 at 1");

    adc_a_rst_n = 1'b0;
    cycles(30);
    expect_register(REG_CONTROL, RUNNING);
    adc_release(1'b1, 1'b0);
    mark_calibrated();
    expect_register(REG_CONTROL, RUNNING);
    wait_soft(1'b1, 1000, "after an ADC A reset that followed the core reset");
    check_steady(100);

    core_reset_in_outage();
    carriers_start_together();
  endtask

  // A core reset in an ADC A outage, with the hold set by the loss: bits 6 and
  // 7 read 0 in the first cycle after the reset ends, though carrier A is still
  // invalid, stay 0 through the rest of the outage, and the stream comes back
  // after mark calibrated without a release.
  task automatic core_reset_in_outage();
    logic [31:0] status;
    word_queue_t packet;
    word_queue_t values;
    int unsigned expected_at;
    int unsigned at;

    $display("[%s] core reset in an ADC A outage with CONTROL bit 7 at 1", test_name);
    write_register(REG_CONTROL, ON_LOSS);
    cycles(20);
    adc_a_rst_n = 1'b0;
    wait_soft(1'b0, 64, "after the ADC A reset asserted");
    hold_soft_low("in an ADC A outage");
    cycles(30);
    read_register(REG_STATUS, status);
    if (status[ST_A_VALID] !== 1'b0) fail($sformatf("STATUS %08h in the ADC A outage: carrier A valid", status));
    expect_register(REG_CONTROL, HELD_ON_LOSS);

    core_reset_assert();
    core_reset_release(6);
    for (int edge_count = 1; edge_count <= RESET_END_EDGE; edge_count++) @(posedge core_clk);
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_READ, 1, REG_CONTROL)});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("read offered in the first cycle after the core reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    expect_notice();
    collect_response(1, 16'(REG_CONTROL), values, at);
    check_value("CONTROL read in the first cycle after a core reset in an outage", values[0], RUNNING);
    read_register(REG_STATUS, status);
    if (status[ST_A_VALID] !== 1'b0)
      fail($sformatf("STATUS %08h after the core reset: carrier A valid while its ADC is in reset", status));
    cycles(30);
    expect_register(REG_CONTROL, RUNNING);

    adc_release(1'b1, 1'b0);
    wait_status(32'h3, 32'h3, 400, status);
    expect_register(REG_CONTROL, RUNNING);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after a core reset in an outage, without a release");
    expect_register(REG_CONTROL, RUNNING);
    check_steady(100);
  endtask

  // Both ADCs held through a core reset and released at the same instant, on
  // clocks of the same phase: the carriers start together, so no STATUS read
  // may show one valid without the other. The rise is bracketed by polling
  // first, then a read closes at each edge around it, one release for each.
  task automatic release_both_after_core_reset(output int unsigned origin);
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    cycles(20);
    core_reset_assert();
    core_reset_release(4);
    expect_notice();
    cycles(10);
    adc_release(1'b1, 1'b1);
    origin = cycle;
  endtask

  task automatic carriers_start_together();
    logic [31:0] status;
    int unsigned origin;
    int unsigned closed_at;
    int unsigned answered_at;
    int rise_low;
    int rise_high;
    int seen_invalid;
    int seen_valid;

    $display("[%s] both ADCs released together after a core reset", test_name);
    release_both_after_core_reset(origin);
    rise_low = -1;
    rise_high = -1;
    while (rise_high < 0) begin
      read_register_timed(REG_STATUS, status, closed_at);
      if (status[1:0] === 2'b11) rise_high = int'(closed_at - origin);
      else rise_low = int'(closed_at - origin);
      if (status[1:0] === 2'b01 || status[1:0] === 2'b10)
        fail($sformatf("STATUS %08h, read closed %0d edges after both ADCs were released: one carrier valid alone",
                       status, closed_at - origin));
      if (cycle > origin + 1000) abort_run("carriers not valid 1000 cycles after both ADCs were released");
    end
    if (rise_low < 0) abort_run("first STATUS read after the ADC release already shows both carriers valid");

    seen_invalid = 0;
    seen_valid = 0;
    for (int k = rise_low - 1; k <= rise_high + 1; k++) begin
      release_both_after_core_reset(origin);
      read_closing_at(REG_STATUS, origin + k, status, answered_at);
      if (status[1:0] === 2'b00) seen_invalid++;
      else if (status[1:0] === 2'b11) seen_valid++;
      else fail($sformatf("STATUS %08h, read closed %0d edges after both ADCs were released: one carrier valid alone",
                          status, k));
    end
    if (seen_invalid == 0 || seen_valid == 0)
      fail($sformatf("STATUS reads from edge %0d to %0d after the release do not span the rise (%0d invalid, %0d valid)",
                     rise_low - 1, rise_high + 1, seen_invalid, seen_valid));
    $display("[%s] carriers valid together, rise between reads closed at %0d and %0d, %0d reads around it", test_name,
             rise_low, rise_high, seen_invalid + seen_valid);

    mark_calibrated();
    wait_soft(1'b1, 1000, "after both ADCs were released together");
    check_steady(100);
  endtask

  // The restarted carrier counts, the other one keeps its count.
  function automatic void check_restarts(input logic [31:0] earlier, input logic [31:0] later, input bit carrier_b);
    logic [15:0] moved_before;
    logic [15:0] moved_after;
    logic [15:0] kept_before;
    logic [15:0] kept_after;
    {moved_before, kept_before} = carrier_b ? earlier : {earlier[15:0], earlier[31:16]};
    {moved_after, kept_after} = carrier_b ? later : {later[15:0], later[31:16]};
    if (moved_after <= moved_before)
      fail($sformatf("RESTARTS of carrier %s did not count: %08h then %08h", carrier_b ? "B" : "A", earlier, later));
    if (kept_after != kept_before)
      fail($sformatf("RESTARTS of carrier %s changed: %08h then %08h", carrier_b ? "A" : "B", earlier, later));
  endfunction

  // one ADC reset in traffic
  task automatic read_taps(output word_queue_t taps);
    word_queue_t values;
    taps = {};
    for (int k = 0; k < EQ_TAPS; k += 4) begin
      read_registers(REG_TAP + 8'(k), EQ_TAPS - k < 4 ? EQ_TAPS - k : 4, values);
      taps = {taps, values};
    end
  endtask

  function automatic bit centre_spike(input word_queue_t taps);
    foreach (taps[k]) if (taps[k] !== (k == EQ_TAPS / 2 ? 32'h0000_4000 : 32'h0)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic reset_adc_in_traffic(input bit carrier_b);
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] status;
    logic [31:0] loop_state;
    word_queue_t taps_before;
    word_queue_t frozen;
    word_queue_t frozen_later;
    word_queue_t packet;
    int unsigned released;
    int unsigned expected_at;
    int unsigned at;
    int down;
    int up;

    down = carrier_b ? ST_B_VALID : ST_A_VALID;
    up = carrier_b ? ST_A_VALID : ST_B_VALID;
    read_register(REG_RESTARTS, restarts_before);
    read_register(REG_LOOP_STATE, loop_state);
    read_taps(taps_before);
    $display("[%s] before the reset: LOOP_STATE %08h, taps %0s", test_name, loop_state,
             centre_spike(taps_before) ? "at the centre spike" : "adapted");

    $display("[%s] ADC %s reset asserted at cycle %0d", test_name, carrier_b ? "B" : "A", cycle);
    #0.13ns;
    if (carrier_b) adc_b_rst_n = 1'b0;
    else adc_a_rst_n = 1'b0;
    @(negedge core_clk);
    wait_soft(1'b0, 64, "after the ADC reset asserted");
    hold_soft_low("before mark calibrated after an ADC reset");
    cycles(20);
    read_register(REG_STATUS, status);
    if (status[down] !== 1'b0 || status[up] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0)
      fail($sformatf("STATUS %08h in ADC reset: expected carrier %0d invalid, carrier %0d valid, not calibrated",
                     status, down, up));

    // the taps hold during the reset, and are not reloaded yet
    read_taps(frozen);
    cycles(40);
    read_taps(frozen_later);
    foreach (frozen[k]) check_value($sformatf("TAP[%0d] 40 cycles later in the ADC reset", k), frozen_later[k], frozen[k]);
    if (!centre_spike(taps_before) && centre_spike(frozen)) fail("taps reloaded during the ADC reset, not frozen");

    // A read offered in the first core cycle after the pin rises is taken at
    // once, and the restart cannot have ended yet.
    adc_release(!carrier_b, carrier_b);
    released = cycle;
    expected_at = cycle;
    packet = with_closing({make_header(OP_READ, 1, REG_STATUS)});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("header offered in the first cycle after the ADC reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    collect_response(1, 16'(REG_STATUS), frozen, at);
    if (frozen[0][down] !== 1'b0 || frozen[0][up] !== 1'b1)
      fail($sformatf("STATUS %08h right after the ADC reset: expected carrier %0d invalid, carrier %0d valid",
                     frozen[0], down, up));

    wait_status(32'h3, 32'h3, 400, status);
    $display("[%s] both carriers valid %0d cycles after release", test_name, cycle - released);
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP);
    read_register(REG_RESTARTS, restarts_after);
    check_restarts(restarts_before, restarts_after, carrier_b);
    expect_centre_taps("reloaded");
    read_register(REG_LOOP_STATE, loop_state);
    check_value("LOOP_STATE integrator once both carriers are valid again", {16'h0, loop_state[31:16]}, 32'h0);

    // both carriers are valid again, but the stitch is not marked yet
    cycles(100);
    read_register(REG_STATUS, status);
    if (status[ST_CALIBRATED] !== 1'b0) fail($sformatf("STATUS %08h: calibrated before mark calibrated", status));
    mark_now();
    wait_soft(1'b1, 1000, "after mark calibrated");
    $display("[%s] soft stream back at cycle %0d", test_name, cycle);
    check_steady(200);
  endtask

  // Hold on carrier loss. Each outage resets one ADC at the same phase of
  // core_clk and the ADC clocks, so that its loss edges fall on the same edges
  // after the outage's origin every time. Only the counters are read at a
  // fixed edge, so a CONTROL write placed on one edge and a CONTROL read once
  // both carriers are valid again tell whether that edge was a loss edge.
  localparam int OUTAGE_ASSERT = 8;
  localparam int OUTAGE_LENGTH = 24;
  localparam int OUTAGE_SEARCH = 24;
  bit outage_running = 1'b0;
  bit loss_record_on = 1'b0;
  bit soft_taken [int unsigned];

  always @(posedge core_clk) if (loss_record_on) soft_taken[cycle] = soft_valid === 1'b1;

  typedef struct {
    int unsigned origin;
    int unsigned start_w;
    int last_word;
    logic [31:0] value;
    int unsigned answered_at;
    logic [31:0] control;
    int rise_low;
    int rise_high;
  } outage_t;

  // Offer a packet so that its closing check word is taken at the given edge
  task automatic send_closing_at(input word_queue_t packet, input int unsigned closing_edge, input string what);
    int unsigned at;
    if (cycle + packet.size() - 1 > closing_edge)
      abort_run($sformatf("%s: cycle %0d is too late for a closing check word at edge %0d", what, cycle, closing_edge));
    while (cycle + packet.size() - 1 < closing_edge) @(negedge core_clk);
    send_words(packet, at);
    if (at != closing_edge) fail($sformatf("%s: closing check word taken at edge %0d, not %0d", what, at, closing_edge));
  endtask

  // A read with its closing check word at the given edge, and the edge that
  // takes the first word of its response
  task automatic read_closing_at(input logic [7:0] address, input int unsigned closing_edge, output logic [31:0] value,
                                 output int unsigned answered_at);
    word_queue_t values;
    int unsigned at;
    send_closing_at(with_closing({make_header(OP_READ, 1, address)}), closing_edge,
                    $sformatf("read of %02h", address));
    while (status_words.size() == 0) @(negedge core_clk);
    answered_at = status_cycles[0];
    collect_response(1, 16'(address), values, at);
    value = values[0];
  endtask

  task automatic read_register_timed(input logic [7:0] address, output logic [31:0] value,
                                    output int unsigned closed_at);
    word_queue_t values;
    int unsigned end_at;
    send_words(with_closing({make_header(OP_READ, 1, address)}), closed_at);
    collect_response(1, 16'(address), values, end_at);
    value = values[0];
  endtask

  // Write CONTROL, then read it with the closing check word at W + 1, so that
  // it shows the state from W + 1 on
  task automatic control_at(input string what, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] control;
    int unsigned closed_at;
    int unsigned answered_at;
    write_register_at(REG_CONTROL, value, closed_at);
    read_closing_at(REG_CONTROL, closed_at + 3, control, answered_at);
    check_value($sformatf("CONTROL from W + 1 on, %s", what), control, expected);
  endtask

  task automatic mark_with(input logic [31:0] bits);
    soft_low_required = 1'b0;
    write_register(REG_CONTROL, RUNNING | CTRL_MARK | bits);
  endtask

  function automatic string carrier_name(input bit carrier_b);
    return carrier_b ? "B" : "A";
  endfunction

  // Start an outage of one carrier. The pin falls 0.3 of a core period after
  // edge origin + OUTAGE_ASSERT and rises between a falling ADC edge and the
  // next data change OUTAGE_LENGTH cycles later.
  task automatic outage_begin(input bit carrier_b, output int unsigned origin);
    if (carrier_b) @(posedge adc_b_clk);
    else @(posedge adc_a_clk);
    @(negedge core_clk);
    origin = cycle;
    outage_running = 1'b1;
    fork
      begin
        while (cycle < origin + OUTAGE_ASSERT) @(negedge core_clk);
        @(posedge core_clk);
        #(core_period * 0.3 * 1ns);
        if (carrier_b) adc_b_rst_n = 1'b0;
        else adc_a_rst_n = 1'b0;
        while (cycle < origin + OUTAGE_ASSERT + OUTAGE_LENGTH) @(negedge core_clk);
        adc_release(!carrier_b, carrier_b);
        outage_running = 1'b0;
      end
    join_none
  endtask

  // the last edge from the origin on at which a word was taken, as an offset
  function automatic int last_word_since(input int unsigned origin);
    int last;
    last = -1;
    for (int unsigned e = origin; e < cycle; e++) if (soft_taken.exists(e) && soft_taken[e]) last = int'(e - origin);
    return last;
  endfunction

  typedef struct {
    bit carrier_b;
    logic [31:0] setting;
    int write_offset;
    logic [31:0] write_value;
    logic [7:0] read_address;
    int read_offset;
    bit poll;
    bit resume;
  } outage_request_t;

  // One outage with CONTROL written before it, at most one CONTROL write and
  // one read placed on edges from the origin (a negative offset leaves it
  // out), and CONTROL read once both carriers are valid again. With poll set,
  // STATUS is read back to back from the release on, to bracket the rise of
  // the valid state. With resume set, the stream then runs again with bits 6
  // and 7 at 0; else the stitch is left unmarked.
  task automatic serve_outage(input outage_request_t request, output outage_t result);
    logic [31:0] status;
    int unsigned closed_at;
    int unsigned origin;

    write_register_at(REG_CONTROL, request.setting, closed_at);
    result.start_w = closed_at + 2;
    cycles(20);
    outage_begin(request.carrier_b, origin);
    result.origin = origin;
    if (request.write_offset >= 0)
      send_closing_at(with_closing({make_header(OP_WRITE, 1, REG_CONTROL), request.write_value}),
                      origin + request.write_offset - 2, "CONTROL write");
    if (request.read_offset >= 0)
      read_closing_at(request.read_address, origin + request.read_offset, result.value, result.answered_at);
    wait (!outage_running);

    result.rise_low = -1;
    result.rise_high = -1;
    if (request.poll) begin
      while (result.rise_high < 0) begin
        read_register_timed(REG_STATUS, status, closed_at);
        if (status[1:0] === 2'b11) result.rise_high = int'(closed_at - origin);
        else result.rise_low = int'(closed_at - origin);
        if (cycle > origin + 1000) abort_run("carriers not valid 1000 cycles after an outage");
      end
    end else begin
      wait_status(32'h3, 32'h3, 400, status);
    end
    read_register(REG_CONTROL, result.control);
    result.last_word = last_word_since(origin);

    if (request.resume) begin
      mark_with(32'h0);
      wait_soft(1'b1, 1000, "after an outage");
    end
  endtask

  // The outages run in a process of their own, so that the many outages of
  // the loss checks do not each put a copy of the sequence into reset_adc's
  // process, which then compiles for many minutes.
  outage_request_t outage_request;
  outage_t outage_answer;
  bit outage_asked = 1'b0;
  bit outage_done = 1'b0;

  initial begin
    forever begin
      wait (outage_asked);
      serve_outage(outage_request, outage_answer);
      outage_done = 1'b1;
      wait (!outage_asked);
      outage_done = 1'b0;
    end
  end

  task automatic outage_call(input outage_request_t request, output outage_t result);
    outage_request = request;
    outage_asked = 1'b1;
    wait (outage_done);
    result = outage_answer;
    outage_asked = 1'b0;
    wait (!outage_done);
  endtask

  task automatic outage_only(input bit carrier_b, input logic [31:0] setting, input int write_offset,
                             input logic [31:0] write_value, input logic [7:0] read_address, input int read_offset,
                             input bit poll, output outage_t result);
    outage_call('{carrier_b, setting, write_offset, write_value, read_address, read_offset, poll, 1'b0}, result);
  endtask

  task automatic outage_event(input bit carrier_b, input logic [31:0] setting, input int write_offset,
                              input logic [31:0] write_value, input logic [7:0] read_address, input int read_offset,
                              input bit poll, output outage_t result);
    outage_call('{carrier_b, setting, write_offset, write_value, read_address, read_offset, poll, 1'b1}, result);
  endtask

  // CONTROL once the carriers are valid again, after one write at edge W
  task automatic control_after_write(input bit carrier_b, input logic [31:0] setting, input int edge_w,
                                     input logic [31:0] value, output logic [31:0] control);
    outage_t result;
    outage_event(carrier_b, setting, edge_w, value, 8'h0, -1, 1'b0, result);
    control = result.control;
  endtask

  task automatic expect_after_write(input bit carrier_b, input string what, input logic [31:0] setting,
                                    input int edge_w, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] control;
    control_after_write(carrier_b, setting, edge_w, value, control);
    check_value($sformatf("ADC %s outage, %s (W at edge %0d): CONTROL with both carriers valid again",
                          carrier_name(carrier_b), what, edge_w), control, expected);
  endtask

  // The loss edges of an outage, from the origin: a release with bit 7 at 0
  // written at edge W leaves the hold on only where W is a loss edge, since
  // the loss wins there and no later edge sets it.
  task automatic measure_loss(input bit carrier_b, output int first_loss, output int last_loss, output int last_word);
    outage_t result;
    logic [31:0] control;
    int unsigned origin;
    string words;
    int rise_low;
    int rise_high;

    outage_event(carrier_b, RUNNING, -1, 0, 8'h0, -1, 1'b1, result);
    origin = result.origin;
    last_word = result.last_word;
    rise_low = result.rise_low;
    rise_high = result.rise_high;
    if (rise_low < 0) abort_run("first STATUS read after the outage already shows both carriers valid");

    first_loss = -1;
    for (int k = OUTAGE_ASSERT; k <= OUTAGE_ASSERT + OUTAGE_SEARCH && first_loss < 0; k++) begin
      control_after_write(carrier_b, HELD_ON_LOSS, k, RUNNING, control);
      if (control[6]) first_loss = k;
    end
    if (first_loss < 0)
      abort_run($sformatf("no loss edge up to %0d edges after the ADC reset", OUTAGE_SEARCH));
    if (first_loss == OUTAGE_ASSERT) fail("loss edge at the edge before the ADC reset was asserted");

    last_loss = -1;
    for (int k = rise_low + 1; k <= rise_high + OUTAGE_SEARCH; k++) begin
      control_after_write(carrier_b, HELD_ON_LOSS, k, RUNNING, control);
      if (!control[6]) break;
      last_loss = k;
    end
    if (last_loss < 0)
      fail($sformatf("edge %0d, after a STATUS read that showed the carrier invalid, is no loss edge", rise_low + 1));
    if (last_loss == rise_high + OUTAGE_SEARCH)
      abort_run($sformatf("loss edges still at edge %0d, after STATUS showed both carriers valid", last_loss));
    words = "";
    for (int k = first_loss - 2; k <= first_loss + 2; k++)
      words = {words, $sformatf(" %0d", soft_taken.exists(origin + k) && soft_taken[origin + k])};
    $display("[%s] ADC %s outage: loss edges %0d to %0d after the origin, STATUS invalid at a read closed at %0d and valid at one closed at %0d",
             test_name, carrier_name(carrier_b), first_loss, last_loss, rise_low, rise_high);
    $display("[%s] ADC %s outage: soft_valid at edges %0d to %0d:%s, last word at %0d", test_name,
             carrier_name(carrier_b), first_loss - 2, first_loss + 2, words, last_word);
  endtask

  // CONTROL bit 7 cases where the loss starts and ends, one outage for each
  // write. The valid state falls at F = first_loss - 1 and rises at R = last_loss.
  task automatic loss_edges(input bit carrier_b, output int first_loss, output int last_loss);
    outage_t result;
    int last_word;
    int middle;
    string name;
    logic [31:0] mask;

    name = $sformatf("ADC %s outage", carrier_name(carrier_b));
    mask = carrier_b ? 32'h2 : 32'h1;
    $display("[%s] %s, loss edges", test_name, name);
    measure_loss(carrier_b, first_loss, last_loss, last_word);
    middle = (first_loss + last_loss) / 2;

    // no word after the one in flight, taken at F + 2, the edge after the first loss edge
    if (last_word > first_loss + ($test$plusargs("loss_count_strict") ? 0 : 1))
      fail($sformatf("%s: last soft word taken at edge %0d after the origin, after the first loss edge %0d", name,
                     last_word, first_loss));

    // STATUS sampled between closing check word and response
    $display("[%s] %s, STATUS around the loss edges", test_name, name);
    outage_event(carrier_b, RUNNING, -1, 0, REG_STATUS, first_loss - 9, 1'b0, result);
    if (result.answered_at > result.origin + first_loss - 1) fail($sformatf("%s: STATUS read answered late", name));
    else check_value($sformatf("%s: STATUS answered by edge F", name), result.value & mask, mask);
    outage_event(carrier_b, RUNNING, -1, 0, REG_STATUS, first_loss - 1, 1'b0, result);
    check_value($sformatf("%s: STATUS read closed at edge F", name), result.value & mask, 32'h0);
    outage_event(carrier_b, RUNNING, -1, 0, REG_STATUS, last_loss - 9, 1'b0, result);
    if (result.answered_at > result.origin + last_loss) fail($sformatf("%s: STATUS read answered late", name));
    else check_value($sformatf("%s: STATUS answered by edge R", name), result.value & mask, 32'h0);
    outage_event(carrier_b, RUNNING, -1, 0, REG_STATUS, last_loss, 1'b0, result);
    check_value($sformatf("%s: STATUS read closed at the last loss edge R", name), result.value & mask, mask);

    // bit 7 at 1 through the outage
    $display("[%s] %s, CONTROL writes on the loss edges", test_name, name);
    outage_event(carrier_b, ON_LOSS, -1, 0, 8'h0, -1, 1'b0, result);
    check_value($sformatf("%s, bit 7 at 1: CONTROL with both carriers valid again", name), result.control,
                HELD_ON_LOSS);
    if (result.last_word > first_loss)
      fail($sformatf("%s, bit 7 at 1: last soft word at edge %0d, after the first loss edge %0d", name, result.last_word,
                     first_loss));

    // bit 7 set with bit 6 at 0
    expect_after_write(carrier_b, "bit 7 set at the first loss edge", RUNNING, first_loss, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "bit 7 set in the outage", RUNNING, middle, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "bit 7 set at R - 1", RUNNING, last_loss - 1, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "bit 7 set at R", RUNNING, last_loss, ON_LOSS, ON_LOSS);

    // bit 7 cleared at a loss edge
    expect_after_write(carrier_b, "bit 7 cleared at F", ON_LOSS, first_loss - 1, RUNNING, RUNNING);
    expect_after_write(carrier_b, "bit 7 cleared at the first loss edge", ON_LOSS, first_loss, RUNNING,
                       RUNNING | CTRL_HOLD);

    // releases with bit 7 kept at 1
    expect_after_write(carrier_b, "release at the first loss edge", HELD_ON_LOSS, first_loss, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "release in the outage", HELD_ON_LOSS, middle, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "release at R", HELD_ON_LOSS, last_loss, ON_LOSS, HELD_ON_LOSS);
    expect_after_write(carrier_b, "release at R + 1", HELD_ON_LOSS, last_loss + 1, ON_LOSS, ON_LOSS);
  endtask

  // A read samples CONTROL at the edge after the one that takes its closing
  // check word, and a loss edge at or before that edge shows in bit 6, so a
  // read closed at F shows the hold of the first loss edge F + 1 and one closed
  // at F - 1 does not. A clear of the counters at F + 1 wins over the loss only
  // for the count: the hold is set, EVENTS reads 0 after it and counts the word
  // in flight at F + 2.
  task automatic loss_sample_and_clear(input bit carrier_b, input int first_loss);
    outage_t result;
    string name;

    name = $sformatf("ADC %s outage", carrier_name(carrier_b));
    $display("[%s] %s, CONTROL read around the first loss edge", test_name, name);
    for (int k = first_loss - 2; k <= first_loss; k++) begin
      outage_event(carrier_b, ON_LOSS, -1, 0, REG_CONTROL, k, 1'b0, result);
      check_value($sformatf("%s, bit 7 at 1: CONTROL read closed at edge %0d, the first loss edge %0d", name, k,
                            first_loss), result.value, k + 1 >= first_loss ? HELD_ON_LOSS : ON_LOSS);
    end

    $display("[%s] %s, clear counters at the first loss edge", test_name, name);
    outage_event(carrier_b, HELD_ON_LOSS | CTRL_CLEAR, -1, 0, REG_EVENTS, first_loss - 1, 1'b0, result);
    if (result.value[31:24] == 8'h0)
      fail($sformatf("%s, held: EVENTS %08h after edge F, no word counted before the clear", name, result.value));
    outage_event(carrier_b, HELD_ON_LOSS | CTRL_CLEAR, first_loss, ON_LOSS | CTRL_CLEAR, REG_EVENTS, first_loss, 1'b0,
                 result);
    check_value($sformatf("%s, clear at the first loss edge: EVENTS after that edge", name), result.value, 32'h0);
    check_value($sformatf("%s, clear at the first loss edge: CONTROL with both carriers valid again", name),
                result.control, HELD_ON_LOSS);
    outage_event(carrier_b, HELD_ON_LOSS | CTRL_CLEAR, first_loss, ON_LOSS | CTRL_CLEAR, REG_EVENTS, first_loss + 1,
                 1'b0, result);
    check_value($sformatf("%s, clear at the first loss edge: EVENTS after the next edge", name), result.value,
                32'h0100_0000);
  endtask

  // Words made once the stitch is marked again are dropped and counted, one
  // at every edge, until the release, whose word at W is dropped as well.
  task automatic count_until_release(input string what, input logic [31:0] bits);
    logic [31:0] start;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] after;
    int unsigned first_at;
    int unsigned second_at;
    int unsigned after_at;
    int unsigned closed_at;
    int unsigned edge_w;
    int waited;

    read_register(REG_EVENTS, start);
    mark_with(bits);
    waited = 0;
    do begin
      cycles(10);
      read_register_timed(REG_EVENTS, first, first_at);
      if (++waited > 100) abort_run($sformatf("%s: no word dropped after mark calibrated", what));
    end while (first[31:24] == start[31:24]);
    cycles(30);
    read_register_timed(REG_EVENTS, second, second_at);
    if (int'(second[31:24]) - int'(first[31:24]) != int'(second_at - first_at))
      fail($sformatf("%s: EVENTS %08h at edge %0d and %08h at edge %0d, expected one drop at every edge", what, first,
                     first_at, second, second_at));

    write_register_at(REG_CONTROL, RUNNING | (bits & CTRL_HOLD_ON_LOSS), closed_at);
    edge_w = closed_at + 2;
    read_register_timed(REG_EVENTS, after, after_at);
    cycles(4);
    if (soft_taken[edge_w]) fail($sformatf("%s: word offered at the release's edge W (%0d)", what, edge_w));
    if (!soft_taken[edge_w + 1]) fail($sformatf("%s: no word offered at edge %0d, after the release's W", what, edge_w + 1));
    check_value($sformatf("%s: EVENTS bits 23:0 after the release", what), {8'h0, after[23:0]}, 32'h0);
    if (int'(after[31:24]) != int'(second[31:24]) + int'(edge_w - second_at))
      fail($sformatf("%s: EVENTS %08h after the release at edge %0d, expected a count of %0d", what, after, edge_w,
                     int'(second[31:24]) + int'(edge_w - second_at)));
    $display("[%s] %s: count %0d after the release at edge %0d", test_name, what, after[31:24], edge_w);
    check_steady(100);
  endtask

  // An ADC reset alone in traffic with bit 7 at 1: at most the word in flight
  // at F dropped and counted, at F + 2, and nothing more during the loss, a
  // CONTROL read offered in the first core cycle after the ADC reset ends, then
  // drops and counts until the release. With +loss_count_strict the run wants
  // no count at all while the carrier is invalid, which the design misses by
  // the word in flight.
  task automatic loss_in_traffic(input bit carrier_b, input int first_loss, input int last_loss);
    logic [31:0] in_flight;
    logic [31:0] events;
    logic [31:0] control;
    word_queue_t packet;
    word_queue_t values;
    int unsigned origin;
    int unsigned closed_at;
    int unsigned expected_at;
    int unsigned answered_at;
    int unsigned at;
    string name;

    name = $sformatf("ADC %s reset with bit 7 at 1", carrier_name(carrier_b));
    $display("[%s] %s, in traffic", test_name, name);
    write_register(REG_CONTROL, ON_LOSS | CTRL_CLEAR);
    cycles(200);
    outage_begin(carrier_b, origin);
    read_closing_at(REG_EVENTS, origin + first_loss + 1, events, answered_at);
    if ($test$plusargs("loss_count_strict"))
      check_value($sformatf("%s: EVENTS after the edge that follows the first loss edge", name), events, 32'h0);
    else if (events > 32'h0100_0000 || events[23:0] != 24'h0)
      fail($sformatf("%s: EVENTS %08h after the edge that follows the first loss edge, expected at most the word in flight",
                     name, events));
    in_flight = events;
    wait (!outage_running);

    if (carrier_b) repeat (RESET_END_EDGE) @(posedge adc_b_clk);
    else repeat (RESET_END_EDGE) @(posedge adc_a_clk);
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_READ, 1, REG_CONTROL)});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("%s: header offered in the first cycle after the ADC reset ended taken in cycle %0d, not %0d",
                     name, at, expected_at));
    send_word(packet[1], closed_at);
    collect_response(1, 16'(REG_CONTROL), values, at);
    check_value($sformatf("%s: CONTROL read in the first cycle after the ADC reset ended", name), values[0],
                HELD_ON_LOSS);

    read_closing_at(REG_EVENTS, origin + last_loss, events, answered_at);
    check_value($sformatf("%s: EVENTS after the last loss edge", name), events, in_flight);
    wait_status(32'h3, 32'h3, 400, control);
    read_register(REG_CONTROL, control);
    check_value($sformatf("%s: CONTROL with both carriers valid again", name), control, HELD_ON_LOSS);
    if (last_word_since(origin) > first_loss)
      fail($sformatf("%s: last soft word at edge %0d after the origin, after the first loss edge %0d", name,
                     last_word_since(origin), first_loss));
    count_until_release(name, HELD_ON_LOSS);
  endtask

  // Held by software (bit 6 at 1, bit 7 at 0) across an ADC reset. The clear
  // at W0 starts the count, which rises at every edge up to F, may take the
  // word of the first loss edge F + 1, and stands from there.
  task automatic held_across_outage(input bit carrier_b, input int first_loss, input int last_loss);
    outage_t result;
    int reads [5];
    int counted;
    int at_first_loss;
    string name;

    name = $sformatf("ADC %s reset while held by bit 6", carrier_name(carrier_b));
    $display("[%s] %s", test_name, name);
    reads = '{first_loss - 1, first_loss, first_loss + 1, last_loss, last_loss + 1};
    at_first_loss = 0;
    foreach (reads[i]) begin
      if (i < 4) outage_event(carrier_b, RUNNING | CTRL_HOLD | CTRL_CLEAR, -1, 0, REG_EVENTS, reads[i], 1'b0, result);
      else outage_only(carrier_b, RUNNING | CTRL_HOLD | CTRL_CLEAR, -1, 0, REG_EVENTS, reads[i], 1'b0, result);
      check_value($sformatf("%s: CONTROL with both carriers valid again", name), result.control,
                  RUNNING | CTRL_HOLD);
      if (result.last_word >= 0)
        fail($sformatf("%s: soft word taken at edge %0d after the origin, while held", name, result.last_word));

      // counts beyond one a cycle from W0 + 1 to F
      counted = int'(result.value[31:24]) - (int'(result.origin) + first_loss - 1 - int'(result.start_w));
      $display("[%s] %s: EVENTS %08h after edge %0d, %0d counted after edge F", test_name, name, result.value,
               reads[i], counted);
      check_value($sformatf("%s: EVENTS bits 23:0", name), {8'h0, result.value[23:0]}, 32'h0);
      if (i == 0 && counted != 0)
        fail($sformatf("%s: EVENTS %08h after edge F, expected one count for each edge from W0", name, result.value));
      if (i == 1) begin
        at_first_loss = counted;
        if (counted < 0 || counted > 1)
          fail($sformatf("%s: %0d words counted at the first loss edge", name, counted));
      end

      // the word in flight at F is dropped and counted at F + 2
      if (i == 2 && !$test$plusargs("loss_count_strict")) begin
        if (counted < at_first_loss || counted > at_first_loss + 1)
          fail($sformatf("%s: %0d counted after edge F by edge F + 2, %0d by the first loss edge", name, counted,
                         at_first_loss));
        at_first_loss = counted;
      end
      else if (i > 1 && counted != at_first_loss)
        fail($sformatf("%s: count rose after the first loss edge, %0d counted after edge F by edge %0d, %0d by the first loss edge",
                       name, counted, reads[i], at_first_loss));
    end

    // the last outage goes on: marked with the hold kept, then released
    count_until_release(name, CTRL_HOLD);
  endtask


  // Angle in degrees of sum v_A[m] conj(v_B[m]) over the first 224 samples of
  // both shift records of a calibration run, 16 whole periods of the tones
  // after their shifts, so that the sum does not depend on where the records
  // start. The records are read in the run's lag search, which the next ADC
  // reset then aborts.
  localparam int STITCH_WORDS = 112;

  task automatic stitch_angle(input string what, output real angle);
    logic [31:0] status;
    logic [31:0] re;
    logic [31:0] im;
    word_queue_t shift_a;
    word_queue_t shift_b;
    logic [15:0] a;
    logic [15:0] b;
    real magnitude;

    // A read-back before the records start would not wait for them.
    write_register(REG_CONTROL, RUNNING | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);
    cycles(100);
    read_memory(MEM_SAMPLE_A + MEM_SHIFT_RECORD, 0, STITCH_WORDS, shift_a);
    read_memory(MEM_SAMPLE_B + MEM_SHIFT_RECORD, 0, STITCH_WORDS, shift_b);
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h, the calibration run ended before its shift records were read", what, status));
    re = '0;
    im = '0;
    for (int m = 0; m < 2 * STITCH_WORDS; m++) begin
      a = record_sample(shift_a, m);
      b = record_sample(shift_b, m);
      re += 32'(int'($signed(a[15:8])) * int'($signed(b[15:8])) + int'($signed(a[7:0])) * int'($signed(b[7:0])));
      im += 32'(int'($signed(a[7:0])) * int'($signed(b[15:8])) - int'($signed(a[15:8])) * int'($signed(b[7:0])));
    end
    magnitude = $sqrt(real'($signed(re)) ** 2 + real'($signed(im)) ** 2);
    angle = $atan2(real'($signed(im)), real'($signed(re))) * 180.0 / 3.14159265358979323846;
    $display("[%s] %s: stitch angle %0.3f degrees, magnitude %0.0f", test_name, what, angle, magnitude);
    if (magnitude < 100.0 * 2 * STITCH_WORDS)
      fail($sformatf("%s: sum of v_A conj(v_B) over the shift records is only %0.0f", what, magnitude));
  endtask

  // Each carrier carries a tone that its default shift brings to 0 Hz, with
  // the ADC samples tied to time. A restart of one carrier, then mark
  // calibrated, must leave the angle between the two shifted carriers as it
  // was, since the shift phases run on through the restart.
  task automatic stitch_across_restarts();
    localparam int RESTARTS = 3;
    bit carriers [RESTARTS] = '{1'b0, 1'b1, 1'b0};
    int lengths [RESTARTS] = '{4, 40, 17};
    logic [31:0] status;
    real reference;
    real after;
    real moved;

    $display("[%s] stitch angle across restarts, tones at the default shifts", test_name);
    write_register(REG_CONTROL, RUNNING);
    write_register(REG_SHIFT, SHIFT_RESET);
    write_register(REG_SHIFT_FRACTION, SHIFT_FRACTION_RESET);
    u_source_a.use_tone(100, int'(SHIFT_RESET[15:0]), int'(SHIFT_FRACTION_RESET[7:0]),
                        int'(SHIFT_FRACTION_RESET[23:16]));
    u_source_b.use_tone(100, int'(SHIFT_RESET[31:16]), int'(SHIFT_FRACTION_RESET[15:8]),
                        int'(SHIFT_FRACTION_RESET[23:16]));
    cycles(100);
    stitch_angle("before the restarts", reference);

    foreach (carriers[i]) begin
      if (carriers[i]) adc_b_rst_n = 1'b0;
      else adc_a_rst_n = 1'b0;
      if (carriers[i]) repeat (lengths[i]) @(posedge adc_b_clk);
      else repeat (lengths[i]) @(posedge adc_a_clk);
      if (soft_valid === 1'b1) wait_soft(1'b0, 64, "after the ADC reset asserted");
      hold_soft_low("before mark calibrated after an ADC reset");
      adc_release(!carriers[i], carriers[i]);
      wait_status(32'h3, 32'h3, 400, status);
      if (status[ST_ABORTED] !== 1'b1)
        fail($sformatf("STATUS %08h: the ADC %s reset did not abort the calibration run", status,
                       carrier_name(carriers[i])));
      mark_now();
      stitch_angle($sformatf("after a restart of carrier %s, %0d ADC cycles in reset", carrier_name(carriers[i]),
                             lengths[i]), after);
      moved = after - reference;
      if (moved > 180.0) moved -= 360.0;
      if (moved < -180.0) moved += 360.0;
      if (moved > 1.0 || moved < -1.0)
        fail($sformatf("stitch angle moved by %0.3f degrees across a restart of carrier %s", moved,
                       carrier_name(carriers[i])));
    end
  endtask

  task automatic run_reset_adc();
    logic [31:0] value;
    int first_loss;
    int last_loss;

    power_up();
    start_traffic(32'hA000_0002, 32'hB000_0002);
    cycles(150);
    reset_adc_in_traffic(1'b0);
    reset_adc_in_traffic(1'b1);

    $display("[%s] clear counters", test_name);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CLEAR);
    expect_register(REG_RESTARTS, 32'h0);
    read_register(REG_CONTROL, value);
    check_value("CONTROL after clear counters", value, CTRL_LMS | CTRL_LOOP);
    check_steady(100);

    // hold on carrier loss, for each carrier
    loss_record_on = 1'b1;
    for (int carrier = 0; carrier < 2; carrier++) begin
      loss_edges(carrier == 1, first_loss, last_loss);
      loss_sample_and_clear(carrier == 1, first_loss);
      loss_in_traffic(carrier == 1, first_loss, last_loss);
    end
    held_across_outage(1'b1, first_loss, last_loss);
    loss_record_on = 1'b0;

    stitch_across_restarts();
  endtask

  // The bus resets run alone, with both carriers and the soft stream running
  // and a register read during each, so the other domains must not notice.
  task automatic run_reset_bus();
    int unsigned start_cycle;
    int unsigned start_beats;
    int unsigned expected_at;
    int unsigned at;
    logic [31:0] value;
    word_queue_t packet;
    word_queue_t values;

    power_up();
    start_traffic(32'hA000_0006, 32'hB000_0006);
    write_register(REG_CONTROL, ON_LOSS);
    cycles(40);
    start_cycle = cycle;
    start_beats = soft_beats;
    for (int pulse = 0; pulse < 3; pulse++) begin
      $display("[%s] bus reset %0d in traffic", test_name, pulse);
      fork
        bus_reset_pulse(0.2 + 0.4 * pulse, 3 + 5 * pulse);
        begin
          @(negedge bus_rst_n);
          read_register(REG_CAL_CONTROL, value);
          check_value("CAL_CONTROL read during a bus reset", value, 32'h0000_1000);
        end
      join
      repeat (20) @(posedge bus_clk);
      if (!bus_tracking) fail("memory bus did not resume after its reset");
    end

    $display("[%s] bus reset pulse shorter than a cycle", test_name);
    @(posedge bus_clk);
    #0.3ns;
    bus_rst_n = 1'b0;
    #0.2ns;
    bus_rst_n = 1'b1;
    repeat (4) @(posedge bus_clk);
    if (bus_tracking) fail("memory bus kept running through a short reset pulse");
    repeat (20) @(posedge bus_clk);
    if (!bus_tracking) fail("memory bus did not resume after a short reset pulse");

    // A bus reset is no carrier loss: CONTROL bit 7 is 1 throughout, and a
    // read offered in the first core cycle after the reset ends is taken at once.
    $display("[%s] bus reset with CONTROL bit 7 at 1, a read in the first core cycle after it ends", test_name);
    bus_reset_pulse(0.3, 4);
    repeat (RESET_END_EDGE) @(posedge bus_clk);
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_READ, 1, REG_CONTROL)});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("read offered in the first core cycle after the bus reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    collect_response(1, 16'(REG_CONTROL), values, at);
    check_value("CONTROL read in the first core cycle after the bus reset", values[0], ON_LOSS);
    repeat (20) @(posedge bus_clk);
    if (!bus_tracking) fail("memory bus did not resume after its reset");

    // the soft stream runs on through every bus reset
    @(negedge core_clk);
    if (soft_beats - start_beats != cycle - start_cycle)
      fail($sformatf("soft stream broken by the bus resets: %0d beats in %0d cycles", soft_beats - start_beats,
                     cycle - start_cycle));
    expect_register(REG_RESTARTS, 32'h0);
    expect_register(REG_CONTROL, ON_LOSS);
    $display("[%s] %0d soft words in %0d cycles across the bus resets", test_name, soft_beats - start_beats,
             cycle - start_cycle);
    write_register(REG_CONTROL, RUNNING);

    // Both ADCs go into reset before test mode, and carrier A is released in it.
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    cycles(40);
    run_test_mode_bus();
    @(negedge core_clk);
  endtask

  // In test mode scan_clk clocks every domain and each reset pin bypasses its
  // synchronizer. The bus stages clear from the second scan edge after the pin
  // falls and run again from the second edge after it rises, so the word
  // presented at the third edge after the release leaves two edges later.
  task automatic run_test_mode_bus();
    logic [MBUS_W-1:0] presented [$];
    logic [MBUS_W-1:0] seen;

    $display("[%s] memory bus in test mode", test_name);
    @(posedge bus_clk);
    #0.3ns;
    test_mode = 1'b1;
    for (int edge_count = 0; edge_count < 24; edge_count++) begin
      #4.9ns;
      seen = mbus_out;
      presented.push_back(mbus_in);
      if (edge_count >= 2 && cfg_ready !== 1'b1)
        fail($sformatf("test mode: cfg_ready low before scan edge %0d with core_rst_n high", edge_count));
      #0.1ns;
      scan_clk = 1'b1;
      if (edge_count >= 12 && edge_count <= 18) begin
        if (seen !== '0)
          fail($sformatf("test mode: mbus_out not zero before scan edge %0d (reset from edge 10 to 14)", edge_count));
      end else if (edge_count >= 2 && seen !== presented[edge_count - 2]) begin
        fail($sformatf("test mode: mbus_out before scan edge %0d is not mbus_in of two edges earlier", edge_count));
      end
      #5ns;
      scan_clk = 1'b0;
      if (edge_count == 9) bus_rst_n = 1'b0;
      if (edge_count == 14) bus_rst_n = 1'b1;
    end

    run_test_mode_adc_a();
    run_test_mode_core_reset();

    // leave test mode with the bus held in reset, then release it normally
    bus_rst_n = 1'b0;
    @(negedge core_clk);
    #0.05ns;
    test_mode = 1'b0;
    repeat (4) @(posedge bus_clk);
    bus_release();
    repeat (20) @(posedge bus_clk);
    if (!bus_tracking) fail("memory bus did not resume after test mode");
  endtask

  // one scan_clk period in test mode, with the links sampled just before the rising edge
  word_queue_t scan_status;

  task automatic scan_period(output bit word_taken);
    #4.9ns;
    word_taken = cfg_valid === 1'b1 && cfg_ready === 1'b1;
    if (sts_valid === 1'b1 && sts_ready === 1'b1) scan_status.push_back(sts_data);
    #0.1ns;
    scan_clk = 1'b1;
    #5ns;
    scan_clk = 1'b0;
  endtask

  task automatic scan_read_register(input logic [7:0] address, output logic [31:0] value);
    word_queue_t packet;
    bit taken;
    int waited;

    scan_status = {};
    packet = with_closing({make_header(OP_READ, 1, address)});
    foreach (packet[i]) begin
      cfg_data = packet[i];
      cfg_valid = 1'b1;
      waited = 0;
      do begin
        scan_period(taken);
        if (++waited > 100) abort_run($sformatf("test mode: word %08h not taken in 100 scan cycles", packet[i]));
      end while (!taken);
    end
    cfg_valid = 1'b0;
    waited = 0;
    while (scan_status.size() < 3) begin
      scan_period(taken);
      if (++waited > 100) abort_run("test mode: no response in 100 scan cycles");
    end
    if (scan_status[0][31:16] !== {4'(TYPE_LOW), 12'h0} || scan_status[1][31:16] !== {4'(TYPE_HIGH), 12'h0})
      fail($sformatf("test mode: response halves %08h %08h", scan_status[0], scan_status[1]));
    check_value("test mode: end of response word", scan_status[2], {4'(TYPE_END), 12'h1, 8'h00, address});
    value = {scan_status[1][15:0], scan_status[0][15:0]};
  endtask

  // In test mode the core reset pin bypasses its synchronizer, so only the two
  // plain flops lie between the pin and the port gates. cfg_ready falls after
  // the second scan_clk edge from the fall of the pin, rises after the second
  // from its rise, and the reset notice follows.
  task automatic run_test_mode_core_reset();
    bit taken;
    int waited;

    $display("[%s] core reset in test mode", test_name);
    scan_status = {};
    core_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      #4.9ns;
      if (cfg_ready !== (edge_count <= RESET_GATE_EDGES ? 1'b1 : 1'b0))
        fail($sformatf("test mode: cfg_ready %b before scan edge %0d after core_rst_n fell", cfg_ready, edge_count));
      #0.1ns;
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
    end
    core_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      #4.9ns;
      if (cfg_ready !== (edge_count <= 2 ? 1'b0 : 1'b1))
        fail($sformatf("test mode: cfg_ready %b before scan edge %0d after core_rst_n rose", cfg_ready, edge_count));
      #0.1ns;
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
    end
    waited = 0;
    while (scan_status.size() == 0) begin
      scan_period(taken);
      if (++waited > 20) abort_run("test mode: no reset notice within 20 scan cycles of the core reset");
    end
    check_value("test mode: first status word after the core reset", scan_status[0], RESET_NOTICE);
  endtask

  // In test mode scan_clk also clocks the ADC A domain. Only a running write
  // side fills the FIFO, so carrier A must turn valid after its reset pin
  // rises, while carrier B stays in reset.
  task automatic run_test_mode_adc_a();
    logic [31:0] status;
    logic [31:0] restarts;
    bit taken;
    bit seen_valid;
    int polls;

    $display("[%s] ADC A domain in test mode", test_name);
    ready_mode(READY_ALWAYS);
    scan_read_register(REG_STATUS, status);
    if (status[ST_A_VALID] !== 1'b0) fail($sformatf("test mode: STATUS %08h, carrier A valid in reset", status));
    adc_a_rst_n = 1'b1;
    seen_valid = 1'b0;
    polls = 0;
    while (polls < 20 && !seen_valid) begin
      polls++;
      repeat (4) scan_period(taken);
      scan_read_register(REG_STATUS, status);
      if (status[ST_B_VALID] !== 1'b0) fail($sformatf("test mode: STATUS %08h, carrier B valid in reset", status));
      seen_valid = status[ST_A_VALID] === 1'b1;
    end
    if (!seen_valid) fail("test mode: carrier A never valid on scan_clk after its reset pin rose");
    scan_read_register(REG_RESTARTS, restarts);
    $display("[%s] test mode: carrier A valid %0s after %0d reads of STATUS, RESTARTS %08h", test_name,
             seen_valid ? "seen" : "not seen", polls, restarts);
    adc_a_rst_n = 1'b0;
    repeat (4) scan_period(taken);
  endtask

  // An ADC clock slowed to one word every WORDS core cycles. At 12 the write
  // pointer stands still for 8 core cycles between steps, so every fill ends
  // in a flush and the carrier never turns valid: the taps stay frozen at
  // their adapted values. At 8 it steps in time, so the FIFO fills, the
  // carrier turns valid and then runs empty: the taps are reloaded and the
  // integrator cleared.
  task automatic slow_adc_clock(input bit carrier_b, input int words, output logic [31:0] restarts);
    real half;
    half = words * core_period / 2.0;
    if (carrier_b) adc_b_half = half;
    else adc_a_half = half;
    @(negedge core_clk);
    $display("[%s] adc_%s_clk at one word every %0d core cycles from cycle %0d", test_name,
             carrier_b ? "b" : "a", words, cycle);
    read_register(REG_RESTARTS, restarts);
  endtask

  task automatic nominal_adc_clock(input bit carrier_b);
    if (carrier_b) adc_b_half = ADC_HALF_NS;
    else adc_a_half = ADC_HALF_NS;
    @(negedge core_clk);
  endtask

  task automatic adc_clock_below_rate(input bit carrier_b);
    logic [31:0] status;
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] loop_state;
    word_queue_t adapted;
    word_queue_t frozen;
    string name;
    int down;
    int up;

    name = $sformatf("adc_%s_clk below rate", carrier_b ? "b" : "a");
    down = carrier_b ? ST_B_VALID : ST_A_VALID;
    up = carrier_b ? ST_A_VALID : ST_B_VALID;

    // one word every 12 core cycles: never valid, taps frozen
    slow_adc_clock(carrier_b, 12, restarts_before);
    wait_soft(1'b0, 64, {"with ", name});
    hold_soft_low({"before mark calibrated after ", name});
    cycles(40);
    read_taps(adapted);
    if (centre_spike(adapted)) fail($sformatf("%s: taps at the centre spike before the test, not adapted", name));
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_STATUS, status);
      if (status[down] !== 1'b0 || status[up] !== 1'b1)
        fail($sformatf("%s, 12 cycles a word: STATUS %08h, expected carrier %0d invalid and carrier %0d valid", name,
                       status, down, up));
    end
    read_taps(frozen);
    foreach (frozen[k])
      check_value($sformatf("%s, 12 cycles a word: TAP[%0d], frozen", name, k), frozen[k], adapted[k]);
    read_register(REG_RESTARTS, restarts_after);
    if (carrier_b) begin
      if (restarts_after[31:16] < restarts_before[31:16] + 16'd2)
        fail($sformatf("%s, 12 cycles a word: RESTARTS %08h then %08h, expected a flush at every stall", name,
                       restarts_before, restarts_after));
    end else if (restarts_after[15:0] < restarts_before[15:0] + 16'd2) begin
      fail($sformatf("%s, 12 cycles a word: RESTARTS %08h then %08h, expected a flush at every stall", name,
                     restarts_before, restarts_after));
    end
    $display("[%s] %s, 12 cycles a word: RESTARTS %08h then %08h, taps frozen", test_name, name, restarts_before,
             restarts_after);

    // one word every 8 core cycles: valid at times, taps reloaded
    slow_adc_clock(carrier_b, 8, restarts_before);
    cycles(600);
    expect_centre_taps($sformatf("%s, 8 cycles a word, reloaded", name));
    read_register(REG_LOOP_STATE, loop_state);
    check_value($sformatf("%s, 8 cycles a word: LOOP_STATE integrator", name), {16'h0, loop_state[31:16]}, 32'h0);

    nominal_adc_clock(carrier_b);
    wait_status(32'h3, 32'h3, 400, status);
    mark_now();
    wait_soft(1'b1, 1000, {"after ", name});
    check_steady(100);
  endtask

  // Drift one carrier's ADC clock a word at a time, in one direction, until its
  // FIFO restarts, and return the number of words it took.
  task automatic drift_until_restart(input bit carrier_b, input int direction, output int words);
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] status;
    string name;

    name = $sformatf("adc_%s_clk %0s", carrier_b ? "b" : "a", direction > 0 ? "gaining" : "losing");
    read_register(REG_RESTARTS, restarts_before);
    words = 0;
    do begin
      words++;
      if (words > 12) abort_run($sformatf("%s: no restart after 12 words", name));
      if (carrier_b) adc_b_drift = 12 * direction;
      else adc_a_drift = 12 * direction;
      wait (carrier_b ? adc_b_drift == 0 : adc_a_drift == 0);
      cycles(100);
      read_register(REG_RESTARTS, restarts_after);
    end while (restarts_after == restarts_before);
    check_restarts(restarts_before, restarts_after, carrier_b);
    $display("[%s] %s: FIFO restarted after %0d words", test_name, name, words);

    hold_soft_low({"before mark calibrated after ", name});
    wait_status(32'h3, 32'h3, 400, status);
    mark_now();
    wait_soft(1'b1, 1000, {"after ", name});
    check_steady(100);
  endtask

  // Both FIFOs start at the same fill from clocks of one phase, so each must
  // take the same drift of its ADC clock, either way, before it restarts.
  task automatic drift_alike();
    int gained [2];
    int lost [2];
    for (int carrier = 0; carrier < 2; carrier++) begin
      drift_until_restart(carrier == 1, 1, gained[carrier]);
      drift_until_restart(carrier == 1, -1, lost[carrier]);
    end
    if (gained[0] != gained[1] || lost[0] != lost[1])
      fail($sformatf("FIFO restarts after A gained %0d and lost %0d words, B gained %0d and lost %0d", gained[0], lost[0],
                     gained[1], lost[1]));
  endtask

  task automatic run_adc_stop();
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] status;
    real stopped;

    power_up();
    start_traffic(32'hA000_0003, 32'hB000_0003);
    cycles(150);
    drift_alike();
    read_register(REG_RESTARTS, restarts_before);

    $display("[%s] adc_a_clk stopped at cycle %0d", test_name, cycle);
    stopped = now_ns();
    adc_a_run = 1'b0;
    wait_soft(1'b0, 64, "after adc_a_clk stopped");
    hold_soft_low("before mark calibrated after adc_a_clk stopped");
    read_register(REG_STATUS, status);
    if (status[ST_A_VALID] !== 1'b0 || status[ST_B_VALID] !== 1'b1)
      fail($sformatf("STATUS %08h with adc_a_clk stopped: expected A invalid, B valid", status));
    if (now_ns() < stopped + 100.0) #((stopped + 100.0 - now_ns()) * 1ns);
    adc_a_run = 1'b1;
    @(negedge core_clk);
    wait_status(32'h3, 32'h3, 400, status);
    read_register(REG_RESTARTS, restarts_after);
    check_restarts(restarts_before, restarts_after, 1'b0);
    mark_now();
    wait_soft(1'b1, 1000, "after adc_a_clk restarted");
    check_steady(100);

    // A 9% fast ADC clock fills the FIFO, whose write side then stops.
    $display("[%s] adc_a_clk running fast at cycle %0d", test_name, cycle);
    read_register(REG_RESTARTS, restarts_before);
    adc_a_half = 0.65;
    wait_soft(1'b0, 400, "with adc_a_clk running fast");
    hold_soft_low("before mark calibrated after adc_a_clk ran fast");
    cycles(400);
    read_register(REG_STATUS, status);
    if (status[ST_B_VALID] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0)
      fail($sformatf("STATUS %08h with adc_a_clk fast: expected B valid and not calibrated", status));
    adc_a_half = ADC_HALF_NS;
    wait_status(32'h3, 32'h3, 400, status);
    read_register(REG_RESTARTS, restarts_after);
    check_restarts(restarts_before, restarts_after, 1'b0);
    $display("[%s] RESTARTS %08h after the fast clock", test_name, restarts_after);
    mark_now();
    wait_soft(1'b1, 1000, "after adc_a_clk ran fast");
    check_steady(100);

    // each ADC clock below rate, from adapted taps
    cycles(300);
    adc_clock_below_rate(1'b0);
    cycles(300);
    adc_clock_below_rate(1'b1);

    $display("[%s] core reset with adc_b_clk stopped at cycle %0d", test_name, cycle);
    adc_b_run = 1'b0;
    cycles(30);
    core_reset_assert();
    core_reset_release(10);
    expect_notice();
    cycles(60);
    read_register(REG_STATUS, status);
    if (status[ST_B_VALID] !== 1'b0) fail($sformatf("STATUS %08h: carrier B valid with adc_b_clk stopped", status));
    adc_b_run = 1'b1;
    @(negedge core_clk);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after adc_b_clk restarted");
    $display("[%s] soft stream back at cycle %0d", test_name, cycle);
    check_steady(100);
  endtask

  task automatic run_packets();
    word_queue_t packet;
    word_queue_t values;
    word_queue_t first;
    word_queue_t second;
    logic [31:0] value;
    int unsigned at;
    int unsigned end_at;
    int unsigned close_at;
    int discards;
    bit closed;

    power_up();
    expect_register(REG_ID, ID_BASE + EQ_TAPS);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CLEAR);
    expect_register(REG_DISCARDS, 32'h0);

    // malformed headers and garbage
    $display("[%s] malformed header and garbage", test_name);
    value = make_header(OP_WRITE, 1, REG_CAL_CONTROL);
    packet = {value ^ 32'h0000_0001, make_header(3, 1, REG_CAL_CONTROL), value | 32'h0000_0400,
              value ^ 32'h0100_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'h1234_5678};
    foreach (packet[i]) if (header_ok(packet[i])) abort_run($sformatf("bad word %08h passes as a header", packet[i]));
    send_words(packet, at);
    discards = packet.size();
    write_register(REG_CAL_CONTROL, 32'h0BAD_F00D);
    expect_error(1, discards);
    expect_register(REG_CAL_CONTROL, 32'h0BAD_F00D);
    expect_register(REG_DISCARDS, 32'(discards));

    // bad closing check word
    $display("[%s] bad closing check word", test_name);
    packet = with_closing({make_header(OP_WRITE, 1, REG_CAL_CONTROL), 32'h2222_2222});
    packet[2] ^= 32'h0001_0000;
    send_words(packet, at);
    expect_error(2, discards);
    expect_register(REG_CAL_CONTROL, 32'h0BAD_F00D);
    read_register(REG_EVENTS, value);
    check_value("EVENTS closing check failures", 32'(value[23:16]), 32'h1);

    // error words of both codes in turn, each after a different idle gap
    $display("[%s] error words of both codes at different spacings", test_name);
    for (int gap = 0; gap < 6; gap++) begin
      cycles(gap);
      if (gap % 2 == 0) begin
        send_word(32'h0000_0000, at);
        discards++;
        write_register(REG_CAL_CONTROL, 32'h0BAD_F00D);
        expect_error(1, discards);
      end else begin
        packet = with_closing({make_header(OP_WRITE, 1, REG_CAL_CONTROL), 32'h2222_2222});
        packet[2] ^= 32'h0000_0100;
        send_words(packet, at);
        expect_error(2, discards);
      end
    end
    expect_register(REG_CAL_CONTROL, 32'h0BAD_F00D);
    read_register(REG_EVENTS, value);
    check_value("EVENTS closing check failures after the error words", 32'(value[23:16]), 32'h4);

    // write then read, and four registers in one packet
    write_register(REG_COARSE_DELAY, 32'h0000_2A15);
    expect_register(REG_COARSE_DELAY, 32'h0000_2A15);
    write_registers(REG_SHAPE_A + 8'd4, {32'h0000_0301, 32'h0000_0102, 32'h0000_0203, 32'h0000_03FF});
    read_registers(REG_SHAPE_A + 8'd4, 4, values);
    check_value("SHAPE_A[4]", values[0], 32'h0000_0301);
    check_value("SHAPE_A[5]", values[1], 32'h0000_0102);
    check_value("SHAPE_A[6]", values[2], 32'h0000_0203);
    check_value("SHAPE_A[7]", values[3], 32'h0000_03FF);

    // packets act in link order
    $display("[%s] link order", test_name);
    packet = with_closing({make_header(OP_WRITE, 1, REG_COARSE_DELAY), 32'h0000_1133});
    packet = {packet, with_closing({make_header(OP_READ, 1, REG_COARSE_DELAY)})};
    packet = {packet, with_closing({make_header(OP_READ, 1, REG_COARSE_DELAY)})};
    packet = {packet, with_closing({make_header(OP_WRITE, 1, REG_COARSE_DELAY), 32'h0000_0044})};
    packet = {packet, with_closing({make_header(OP_READ, 1, REG_COARSE_DELAY)})};
    send_words(packet, at);
    collect_response(1, 16'(REG_COARSE_DELAY), values, end_at);
    check_value("read after a write in the previous packet", values[0], 32'h0000_1133);
    collect_response(1, 16'(REG_COARSE_DELAY), values, end_at);
    check_value("read before a write in the next packet", values[0], 32'h0000_1133);
    collect_response(1, 16'(REG_COARSE_DELAY), values, end_at);
    check_value("read after the second write", values[0], 32'h0000_0044);

    // Memory numbers above 9 are not listed, and read as zero like unlisted registers.
    $display("[%s] read of an unlisted memory", test_name);
    read_memory(12, 16, 3, values);
    foreach (values[i]) check_value($sformatf("memory 12 value %0d", i), values[i], 32'h0);

    // a read against a stalled status link
    $display("[%s] read against a stalled status link", test_name);
    ready_mode(READY_STALL);
    send_words(with_closing({make_header(OP_READ, 4, REG_SHAPE_A + 8'd4)}), at);
    packet = with_closing({make_header(OP_READ, 2, REG_GAIN_A)});
    send_word(packet[0], at);
    closed = 1'b0;
    fork
      begin
        send_word(packet[1], close_at);
        closed = 1'b1;
      end
    join_none
    cycles(200);
    if (closed) fail("closing word of the second read taken while the status link was stalled");
    if (status_words.size() != 0) fail("status word taken while sts_ready was low");
    ready_mode(READY_ALWAYS);
    collect_response(4, 16'(REG_SHAPE_A + 8'd4), first, end_at);
    check_value("stalled response value 0", first[0], 32'h0000_0301);
    check_value("stalled response value 3", first[3], 32'h0000_03FF);
    wait (closed);
    if (close_at <= end_at)
      fail($sformatf("closing word taken at cycle %0d, before the previous response ended at %0d", close_at, end_at));
    collect_response(2, 16'(REG_GAIN_A), second, end_at);
    check_value("GAIN_A after the stall", second[0], 32'h0000_0400);
    check_value("GAIN_B after the stall", second[1], 32'h0000_0400);
    expect_register(REG_DISCARDS, 32'(discards));
    expect_quiet("after the packets", 30);
  endtask

  // A sample memory read timed from its closing check word to its end word
  task automatic timed_memory_read(input int memory, input int words, output word_queue_t values,
                                  output int unsigned duration);
    int unsigned closed_at;
    int unsigned end_at;
    send_words(with_closing({make_header(OP_MEMORY, 1, 8'h00), memory_parameter(memory, 0, words)}), closed_at);
    collect_response(words, 16'h0, values, end_at);
    duration = end_at - closed_at;
  endtask

  // The lag search reads only the delay records, so a short read of a shift
  // record at its start meets no correlator read and takes as long as with no
  // calibration. An ADC B reset in the correlation aborts it, and the
  // correlator reads no more, so a read-back of the delay records then takes
  // as long as well.
  task automatic abort_in_correlation();
    logic [31:0] status;
    word_queue_t late;
    int unsigned idle [2];
    int unsigned after [2];
    int unsigned idle_last [2];
    int unsigned during [2];
    int memories [2] = '{MEM_SAMPLE_A, MEM_SAMPLE_B};
    word_queue_t captured [2];
    int differing;

    // Both carriers carry the same samples, so with equal gains that have an
    // imaginary part as well they must capture equal words.
    $display("[%s] calibration aborted in its correlation", test_name);
    u_source_a.use_random(32'hC000_0003);
    u_source_b.use_random(32'hC000_0003);
    write_registers(REG_GAIN_A, {32'h0123_0355, 32'h0123_0355});
    foreach (memories[i]) timed_memory_read(memories[i], 256, late, idle[i]);
    foreach (memories[i]) timed_memory_read(memories[i] + 3, 32, late, idle_last[i]);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);

    // this read waits until the capture has ended
    cycles(200);
    read_memory(MEM_SAMPLE_A + 3, 248, 8, late);
    foreach (memories[i]) begin
      timed_memory_read(memories[i] + 3, 32, captured[i], during[i]);
      if (during[i] != idle_last[i])
        fail($sformatf("read of sample memory %0d at the start of the correlation took %0d cycles, %0d with no calibration",
                       memories[i] + 3, during[i], idle_last[i]));
    end
    foreach (captured[0][k])
      check_value($sformatf("shift record word %0d of memory 7 against memory 3, equal complex gains", k),
                  captured[1][k], captured[0][k]);
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] !== 1'b1) fail($sformatf("STATUS %08h: calibration ended with its capture", status));
    adc_b_rst_n = 1'b0;
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 400, status);
    if (status[ST_ABORTED] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0)
      fail($sformatf("STATUS %08h after an ADC B reset in the correlation: expected aborted and not calibrated",
                     status));
    foreach (memories[i]) begin
      timed_memory_read(memories[i], 256, captured[i], after[i]);
      if (after[i] != idle[i])
        fail($sformatf("read of sample memory %0d after the aborted correlation took %0d cycles, %0d with no calibration",
                       memories[i], after[i], idle[i]));
    end
    differing = 0;
    foreach (captured[0][k])
      if (captured[1][k] !== captured[0][k]) begin
        if (differing == 0)
          fail($sformatf("delay record word %0d of memory 4 against memory 0: expected %08h, got %08h", k,
                         captured[0][k], captured[1][k]));
        differing++;
      end
    if (differing > 0) fail($sformatf("%0d words of memory 4 differ from memory 0", differing));
    $display("[%s] sample memories %0d and %0d read in %0d and %0d cycles after the abort, %0d and %0d before", test_name,
             memories[0], memories[1], after[0], after[1], idle[0], idle[1]);
    adc_release(1'b0, 1'b1);
    wait_status(32'h3, 32'h3, 400, status);
  endtask

  // a calibration from start to end, which must set the flag
  task automatic calibration_to_end(input string what, output logic [31:0] status);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 60000, status);
    if (status[ST_CALIBRATED] !== 1'b1 || status[ST_FAILED] !== 1'b0 || status[ST_ABORTED] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, expected calibrated only", what, status));
  endtask

  // GAIN_B after a run, with the phase sum of the shift records printed when it
  // is not the expected one
  task automatic expect_turn(input string what, input logic [31:0] expected);
    logic [31:0] gain;
    records_t records;
    logic [31:0] re;
    logic [31:0] im;
    read_register(REG_GAIN_B, gain);
    $display("[%s] GAIN_B %08h after the %s", test_name, gain, what);
    if (gain === expected) return;
    fail($sformatf("GAIN_B after the %s: expected %08h, got %08h", what, expected, gain));
    read_record(MEM_SAMPLE_A + MEM_SHIFT_RECORD, records.shift_a);
    read_record(MEM_SAMPLE_B + MEM_SHIFT_RECORD, records.shift_b);
    record_sum(records.shift_a, records.shift_b, PHASE_FIRST, PHASE_LAST, 0, 0, 0, re, im);
    $display("[%s] %s: the shift records give E %0d %0s %0dj at lag 0", test_name, what, $signed(re),
             im[31] ? "-" : "+", im[31] ? -$signed(im) : $signed(im));
  endtask

  // A write of a register that the records depend on, acting 500 edges after
  // the start, lies inside the records and must abort the run there. The old
  // value is written back afterwards.
  localparam int RECORDS_WRITE_OFFSET = 500;
  localparam int RECORDS_END_LIMIT = 64 + RECORD_SAMPLES + 100;

  task automatic abort_by_write(input logic [7:0] address, input logic [31:0] value, input logic [31:0] gain);
    logic [31:0] old_value;
    logic [31:0] delay;
    logic [31:0] events;
    logic [31:0] status;
    int unsigned start_at;
    int unsigned write_at;

    $display("[%s] calibration with a write of %02h in its records", test_name, address);
    read_register(address, old_value);
    read_register(REG_COARSE_DELAY, delay);
    read_register(REG_EVENTS, events);
    write_register_at(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL, start_at);
    write_at = start_at + RECORDS_WRITE_OFFSET;
    send_closing_at(with_closing({make_header(OP_WRITE, 1, address), value}), write_at,
                    $sformatf("write of %02h in the records", address));
    do begin
      cycles(10);
      read_register(REG_STATUS, status);
    end while (status[ST_CAL_BUSY] === 1'b1 && cycle < start_at + RECORDS_END_LIMIT);
    if (status[ST_CAL_BUSY] === 1'b1) begin
      fail($sformatf("calibration with a write of %02h in its records still busy %0d cycles after the start", address,
                     cycle - start_at));
      wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 60000, status);
    end
    $display("[%s] STATUS %08h read %0d cycles after the start", test_name, status, cycle - start_at);
    if (status[ST_ABORTED] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0 || status[ST_FAILED] !== 1'b0)
      fail($sformatf("STATUS %08h after a write of %02h in the records: expected aborted only", status, address));
    hold_soft_low($sformatf("after a run aborted by a write of %02h", address));
    expect_register(REG_COARSE_DELAY, delay);
    expect_register(REG_GAIN_B, gain);
    expect_register(REG_EVENTS, events);
    write_register(address, old_value);
    mark_now();
    wait_soft(1'b1, 1000, "after mark calibrated");
  endtask

  task automatic run_calibration();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] gain;
    logic [31:0] delay;
    logic [31:0] events;
    records_t records;
    word_queue_t a_late;
    word_queue_t b_late;
    word_queue_t shifted;
    int differing;
    int applied;
    bit positive;
    bit any_nonzero;

    // identical carriers with no shift correlate at lag 0 with a real peak
    power_up();
    write_register(REG_SHIFT, 32'h0);
    write_register(REG_SHIFT_FRACTION, 32'h0);
    write_register(REG_CAL_CONTROL, 32'h0);
    start_traffic(32'hC000_0001, 32'hC000_0001);
    cycles(100);

    $display("[%s] calibration aborted by an ADC B reset", test_name);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);
    cycles(700);
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] !== 1'b1) fail($sformatf("STATUS %08h: calibration no longer busy 700 cycles in", status));
    adc_b_rst_n = 1'b0;
    cycles(40);
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 400, status);
    if (status[ST_ABORTED] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0)
      fail($sformatf("STATUS %08h after the ADC B reset: expected aborted and not calibrated", status));
    hold_soft_low("while the stitch is not calibrated after an aborted calibration");
    expect_register(REG_COARSE_DELAY, 32'h0);
    expect_register(REG_GAIN_B, 32'h0000_0400);

    // restart both ADCs together, so that the carriers line up again
    adc_a_rst_n = 1'b0;
    cycles(20);
    adc_release(1'b1, 1'b1);
    wait_status(32'h3, 32'h3, 400, status);

    // G_B of 2045 + 600j: the phase sum is conj(G_B) times a positive power,
    // so the turn is negative and takes G_re past 2047
    $display("[%s] full calibration, G_B 2045 + 600j", test_name);
    write_register(REG_GAIN_B, 32'h0258_07FD);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    soft_low_required = 1'b0;
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);

    // A second request is ignored, and a read-back of the last words of each
    // shift record waits until the capture has written them.
    cycles(200);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    $display("[%s] read-back of sample memories 3 and 7 during the capture at cycle %0d", test_name, cycle);
    read_memory(MEM_SAMPLE_A + 3, 248, 8, a_late);
    read_memory(MEM_SAMPLE_B + 3, 248, 8, b_late);
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] !== 1'b1) fail($sformatf("STATUS %08h: calibration ended before the correlation", status));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 60000, status);
    $display("[%s] calibration ended at cycle %0d, STATUS %08h", test_name, cycle, status);
    read_register(REG_CAL_RESULT, result);
    read_register(REG_COARSE_DELAY, delay);
    read_register(REG_GAIN_B, gain);
    if (status[ST_ABORTED] !== 1'b0) fail($sformatf("STATUS %08h: calibration marked aborted", status));
    if (status[ST_CALIBRATED] !== 1'b1 || status[ST_FAILED] !== 1'b0)
      fail($sformatf("identical carriers failed calibration, STATUS %08h, CAL_RESULT %08h", status, result));
    check_value("CAL_RESULT lag for identical carriers", {24'h0, result[7:0]}, 32'h0);
    if (result[31:8] == 24'h0) fail("CAL_RESULT peak estimate is zero");
    check_value("COARSE_DELAY after calibration", delay, 32'h0);
    check_value("GAIN_B after a negative turn of 2045 + 600j, G_re held to 2047", gain, 32'h0238_07FF);

    // read back both records of each carrier
    read_records(records);
    check_records("identical carriers", records, 32'h0, 32'h0, status, applied, positive);
    check_value("applied lag that the records give for identical carriers", 32'(applied), 32'h0);
    check_value("GAIN_B against the turn that the shift records give", gain, rotate_gain(32'h0258_07FD, positive));
    differing = 0;
    any_nonzero = 1'b0;
    foreach (records.delay_a[i]) begin
      if (records.delay_b[i] !== records.delay_a[i]) begin
        if (differing == 0)
          fail($sformatf("delay record word %0d, B against A: expected %08h, got %08h", i, records.delay_a[i],
                         records.delay_b[i]));
        differing++;
      end
      if (records.delay_a[i] != 0) any_nonzero = 1'b1;
    end
    if (differing > 0) fail($sformatf("%0d delay record words of B differ from A's", differing));
    if (!any_nonzero) fail("delay records are all zero");
    foreach (a_late[i]) begin
      check_value($sformatf("shift record word %0d of memory 3, read during the capture", 248 + i), a_late[i],
                  records.shift_a[256 + 248 + i]);
      check_value($sformatf("shift record word %0d of memory 7, read during the capture", 248 + i), b_late[i],
                  records.shift_b[256 + 248 + i]);
    end
    read_register(REG_EVENTS, events);
    check_value("EVENTS ignored calibration requests", 32'(events[7:0]), 32'h1);

    // Im E of identical records is not 0 at lag 0, because the table's sine at
    // index 0 is 6. On these records E lies about 1.4 degrees above the real
    // axis with equal gains. GAIN_A at 1024 - 34j puts it about 0.4 degrees
    // below with G_B at 1024 and as far above with G_B at 1024 - 16j, so the
    // second turn must undo the first.
    $display("[%s] two calibrations from G_B 1024 + 0j with G_A 1024 - 34j, turned there and back", test_name);
    write_registers(REG_GAIN_A, {32'h0FDE_0400, 32'h0000_0400});
    calibration_to_end("first turn from 1024 + 0j", status);
    expect_turn("first turn from 1024 + 0j", 32'h0FF0_0400);
    calibration_to_end("second turn from 1024 - 16j", status);
    expect_turn("second turn from 1024 - 16j", 32'h0000_0400);
    expect_register(REG_COARSE_DELAY, 32'h0);
    write_register(REG_GAIN_A, 32'h0000_0400);
    gain = 32'h0000_0400;

    // A constant of 100 - 60j on carrier A and zero on B. S_A becomes 0x1000
    // in traffic, and the shift record of a later run must step by it at every
    // sample. S_B moves alike, so that both phases stay equal.
    $display("[%s] SHIFT written in traffic, then a calibration that fails its margin, marked calibrated while busy",
             test_name);
    u_source_a.use_constant(16'h64C4);
    u_source_b.use_constant(16'h0000);
    cycles(100);
    write_register(REG_SHIFT, 32'h1000_1000);
    cycles(100);
    write_register(REG_CAL_CONTROL, 32'hFFFF_FFFF);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);
    mark_now();
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] === 1'b1 && status[ST_CALIBRATED] !== 1'b1)
      fail($sformatf("STATUS %08h: mark calibrated did not act during a calibration", status));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 60000, status);
    if (status[ST_FAILED] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0 || status[ST_ABORTED] !== 1'b0)
      fail($sformatf("STATUS %08h after a calibration below the minimum peak: expected failed only", status));

    // every estimate is 0, and the first lag wins the tie
    expect_register(REG_CAL_RESULT, 32'h0000_00F8);
    expect_register(REG_COARSE_DELAY, delay);
    expect_register(REG_GAIN_B, gain);
    read_record(MEM_SAMPLE_A + MEM_SHIFT_RECORD, shifted);
    check_shift_steps("S_A written as 0x1000 in traffic", shifted, 100, -60);
    mark_now();
    read_register(REG_STATUS, status);
    if (status[ST_CALIBRATED] !== 1'b1) fail($sformatf("STATUS %08h: mark calibrated after the failed run", status));

    // writes of GAIN_A and SHAPE_A during the records
    write_register(REG_CAL_CONTROL, 32'h0);
    abort_by_write(REG_GAIN_A, 32'h0000_0200, gain);
    abort_by_write(REG_SHAPE_A + 8'd3, 32'h0000_0010, gain);

    abort_in_correlation();
  endtask

  task automatic write_register_at(input logic [7:0] address, input logic [31:0] value, output int unsigned closed_at);
    send_words(with_closing({make_header(OP_WRITE, 1, address), value}), closed_at);
  endtask

  // the first cycle from now in which soft_valid is low
  task automatic wait_soft_fall(input int limit, input string what, output int unsigned fall_at);
    int waited;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (soft_valid !== 1'b1) begin
        fall_at = cycle;
        return;
      end
      waited++;
      if (waited > limit) abort_run($sformatf("soft_valid still high %0d cycles %s", limit, what));
    end
  endtask

  // Run a calibration from a steady stream and time the drop of soft_valid
  // that its new coarse delay causes. A write closes at the given edge after
  // the start on the way.
  task automatic timed_calibration(input logic [7:0] address, input logic [31:0] value, input int write_offset,
                                   output int unsigned start_at, output int unsigned fall_at);
    logic [31:0] status;
    bit fell;
    wait_soft(1'b1, 1000, "before the calibration");
    cycles(600);
    write_register_at(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL, start_at);
    fell = 1'b0;
    fork
      begin
        wait_soft_fall(60000, "after the calibration started", fall_at);
        fell = 1'b1;
      end
    join_none
    send_closing_at(with_closing({make_header(OP_WRITE, 1, address), value}), start_at + write_offset,
                    $sformatf("write of %02h in the correlation", address));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 60000, status);
    wait (fell);
    if (status[ST_CALIBRATED] !== 1'b1 || status[ST_FAILED] !== 1'b0 || status[ST_ABORTED] !== 1'b0)
      fail($sformatf("STATUS %08h: calibration of shifted carriers did not pass", status));
  endtask

  task automatic expect_lag(input int expected);
    logic [31:0] result;
    read_register(REG_CAL_RESULT, result);
    check_value("CAL_RESULT lag", {24'h0, result[7:0]}, {24'h0, 8'(expected)});
  endtask

  // Start a calibration from a steady stream and close a write so that its
  // edge W falls the given number of edges before the refresh edge R.
  task automatic write_before_refresh(input logic [7:0] address, input logic [31:0] value, input int refresh_offset,
                                      input int write_offset, input int early, output int unsigned start_at);
    wait_soft(1'b1, 1000, "before the calibration");
    cycles(600);
    write_register_at(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL, start_at);
    send_closing_at(with_closing({make_header(OP_WRITE, 1, address), value}),
                    start_at + refresh_offset - write_offset - early,
                    $sformatf("write of %02h at R - %0d", address, early));
  endtask

  task automatic expect_fall(input string what, input int unsigned start_at, input int offset);
    int unsigned fall_at;
    wait_soft_fall(60000, what, fall_at);
    if (fall_at != start_at + offset)
      fail($sformatf("%s: soft_valid fell %0d cycles after the start, expected %0d", what, fall_at - start_at, offset));
  endtask

  // A refresh moves the coarse delay of B against the peak, held to 0 to 252.
  // A configuration write of either register that acts after the records, up
  // to and including the refresh edge R, wins over the refresh of that
  // register and is counted, and the other register is still refreshed.
  localparam int CORRELATION_WRITE_OFFSET = 13000;
  localparam int CORRELATION_MARGIN = 1000;

  // refresh edge of a run on steady carriers, counted from the edge that
  // takes the start write's closing check word (specification, Calibrator)
  localparam int REFRESH_AFTER_START = 18240;

  task automatic expect_lost(input string what, input int count);
    logic [31:0] events;
    read_register(REG_EVENTS, events);
    check_value($sformatf("EVENTS calibrator writes lost, %s", what), 32'(events[15:8]), 32'(count));
  endtask

  task automatic run_refresh();
    int unsigned start_at;
    int unsigned fall_at;
    int unsigned write_at;
    int refresh_offset;
    int write_offset;
    int refresh_edge;
    logic [31:0] status;

    power_up();
    write_register(REG_SHIFT, 32'h0);
    write_register(REG_SHIFT_FRACTION, 32'h0);
    write_register(REG_CAL_CONTROL, 32'h0);

    // B six samples early and turned by -0.2 rad: lag -6, delay 248 + 6 held
    // to 252, and GAIN_B written as +0.2 rad in the correlation
    $display("[%s] carrier B six samples early, delays at 248, GAIN_B written in the correlation", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_F8F8);
    write_register(REG_GAIN_B, 32'h0F38_03EC);
    start_traffic(32'hC000_0002, 32'hC000_0002);
    u_source_b.shift_stream(6);
    timed_calibration(REG_GAIN_B, 32'h00C8_03EC, CORRELATION_WRITE_OFFSET, start_at, fall_at);
    refresh_offset = int'(fall_at - start_at);
    $display("[%s] calibration started at cycle %0d, soft_valid fell %0d cycles later", test_name, start_at,
             refresh_offset);
    expect_lag(-6);
    expect_register(REG_COARSE_DELAY, 32'h0000_FCF8);
    expect_register(REG_GAIN_B, 32'h00C8_03EC);
    expect_lost("GAIN_B written in the correlation", 1);

    // time a plain write of the coarse delay in the same way
    wait_soft(1'b1, 1000, "after the refresh");
    cycles(100);
    write_register_at(REG_COARSE_DELAY, 32'h0000_FAF8, write_at);
    wait_soft_fall(200, "after a write of COARSE_DELAY", fall_at);
    write_offset = int'(fall_at - write_at);
    refresh_edge = refresh_offset - write_offset + 2;
    $display("[%s] soft_valid fell %0d cycles after a COARSE_DELAY write, so R is %0d edges after the start",
             test_name, write_offset, refresh_edge);
    if (refresh_edge != REFRESH_AFTER_START)
      fail($sformatf("refresh edge R %0d edges after the start, expected %0d", refresh_edge, REFRESH_AFTER_START));

    // the write in the correlation acted at its W, two edges after its closing check word
    if (CORRELATION_WRITE_OFFSET + 2 < RECORDS_END_LIMIT
        || CORRELATION_WRITE_OFFSET + 2 > refresh_edge - CORRELATION_MARGIN)
      fail($sformatf("GAIN_B write %0d edges after the start is not well inside the correlation, R at %0d",
                     CORRELATION_WRITE_OFFSET + 2, refresh_edge));

    // B three samples late: lag 3, delay 2 - 3 held to 0, and GAIN_B written at R
    $display("[%s] carrier B three samples late, GAIN_B written at R", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_0202);
    write_register(REG_GAIN_B, 32'h0000_0400);
    u_source_b.shift_stream(-3);
    write_before_refresh(REG_GAIN_B, 32'h0000_03F0, refresh_offset, write_offset, 0, start_at);
    expect_fall("GAIN_B written at R", start_at, refresh_offset);
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 1000, status);
    expect_lag(3);
    expect_register(REG_COARSE_DELAY, 32'h0000_0002);
    expect_register(REG_GAIN_B, 32'h0000_03F0);
    expect_lost("GAIN_B written at R", 2);

    // GAIN_B written at R - 1 stands, and D_B is refreshed as before
    $display("[%s] GAIN_B written at R - 1", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_0202);
    write_register(REG_GAIN_B, 32'h00C8_03EC);
    write_before_refresh(REG_GAIN_B, 32'h0F38_03EC, refresh_offset, write_offset, 1, start_at);
    expect_fall("GAIN_B written at R - 1", start_at, refresh_offset);
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 1000, status);
    expect_lag(3);
    expect_register(REG_COARSE_DELAY, 32'h0000_0002);
    expect_register(REG_GAIN_B, 32'h0F38_03EC);
    expect_lost("GAIN_B written at R - 1", 3);

    // D_B written as 20 at R - 1 stands, where the refresh would give 17. Its
    // records, taken with G_B at -0.2 rad, turn G_B positive. soft_valid falls
    // with the write, one edge early.
    $display("[%s] COARSE_DELAY written at R - 1", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_0202);
    write_before_refresh(REG_COARSE_DELAY, 32'h0000_1402, refresh_offset, write_offset, 1, start_at);
    expect_fall("COARSE_DELAY written at R - 1", start_at, refresh_offset - 1);
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 1000, status);
    expect_lag(3);
    expect_register(REG_COARSE_DELAY, 32'h0000_1402);
    expect_register(REG_GAIN_B, rotate_gain(32'h0F38_03EC, 1'b1));
    expect_lost("COARSE_DELAY written at R - 1", 4);
    check_steady(100);
  endtask

  // Find where the 1,024 captured pairs sit in the logged soft words.
  task automatic check_capture(input string what, input word_queue_t pairs, input int unsigned requested_at,
                               output int found);
    int start;
    int best;
    int best_length;
    int length;

    found = -1;
    best = -1;
    best_length = -1;
    start = 0;
    while (start < soft_log.size() && soft_log_cycles[start] < requested_at) start++;
    for (int offset = start; offset < start + 400 && offset + SYMBOL_CAPTURE <= soft_log.size(); offset++) begin
      length = 0;
      while (length < SYMBOL_CAPTURE && pair_matches(pairs[length], soft_log[offset + length])) length++;
      if (length == SYMBOL_CAPTURE) begin
        found = offset;
        break;
      end
      if (length > best_length) begin
        best_length = length;
        best = offset;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no run of %0d soft words matches the capture, best %0d from soft word %0d",
                     what, SYMBOL_CAPTURE, best_length, best));
      if (best >= 0 && best + best_length < soft_log.size())
        fail($sformatf("%s: pair %0d is %08h, soft word %08h", what, best_length, pairs[best_length],
                       soft_log[best + best_length]));
    end else begin
      $display("[%s] %s matches soft words from cycle %0d, %0d cycles after the request", test_name, what,
               soft_log_cycles[found], soft_log_cycles[found] - requested_at);
    end
  endtask

  // Memory read that also keeps the cycle in which each value's low half was taken
  task automatic read_memory_timed(input int memory, input int first, input int words, output word_queue_t values,
                                   output int unsigned taken [$]);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] last;
    int unsigned at;
    int unsigned low_at;
    values = {};
    taken = {};
    send_words(with_closing({make_header(OP_MEMORY, 1, 8'h00), memory_parameter(memory, first, words)}), at);
    for (int i = 0; i < 2 * words; i++) begin
      next_response_word(low, low_at);
      next_response_word(high, at);
      if (low[31:16] !== {4'(TYPE_LOW), 12'(i)} || high[31:16] !== {4'(TYPE_HIGH), 12'(i)})
        fail($sformatf("response value %0d: halves %08h %08h, expected types 2 and 3 with index %0d",
                       i, low, high, i));
      values.push_back({high[15:0], low[15:0]});
      taken.push_back(low_at);
    end
    next_response_word(last, at);
    check_value("end of response word", last, {4'(TYPE_END), 12'(2 * words), 16'(first)});
  endtask

  // A word read during a capture is the one stored at that moment: the old
  // record where the capture has not written yet, else the new one. A word
  // read well before the later of its two symbols left the slicer must be old.
  task automatic check_read_during_capture(input string what, input int memory_index, input int first,
                                           input word_queue_t values, input int unsigned taken [$],
                                           input word_queue_t old_pairs, input word_queue_t new_pairs,
                                           input int found);
    localparam int SLICER_MARGIN = 16;
    int pair;
    int old_words;
    int new_words;
    int unsigned earliest_write;
    bit is_old;
    bit is_new;

    old_words = 0;
    new_words = 0;
    for (int w = 0; 2 * w + 1 < values.size(); w++) begin
      pair = 512 * memory_index + 2 * (first + w);
      is_old = values[2 * w] === old_pairs[pair] && values[2 * w + 1] === old_pairs[pair + 1];
      is_new = values[2 * w] === new_pairs[pair] && values[2 * w + 1] === new_pairs[pair + 1];
      if (is_old) old_words++;
      else if (is_new) new_words++;
      else fail($sformatf("%s word %0d: %08h %08h is neither the old record (%08h %08h) nor the new (%08h %08h)",
                          what, first + w, values[2 * w + 1], values[2 * w], old_pairs[pair + 1], old_pairs[pair],
                          new_pairs[pair + 1], new_pairs[pair]));
      if (found >= 0 && !is_old && found + pair + 1 < soft_log_cycles.size()) begin
        earliest_write = soft_log_cycles[found + pair + 1] - SLICER_MARGIN;
        if (taken[2 * w] < earliest_write)
          fail($sformatf("%s word %0d read by cycle %0d, before the capture could write it (cycle %0d), is not the old record",
                         what, first + w, taken[2 * w], earliest_write));
      end
    end
    $display("[%s] %s: %0d words of the old record, then %0d of the new", test_name, what, old_words, new_words);
  endtask

  task automatic read_symbols(output word_queue_t pairs);
    word_queue_t values;
    pairs = {};
    ready_mode(READY_TOGGLE);
    read_memory(MEM_SYMBOL, 0, 256, values);
    pairs = values;
    fork
      begin
        cycles(150);
        ready_mode(READY_STALL);
        cycles(200);
        ready_mode(READY_ALWAYS);
      end
    join_none
    read_memory(MEM_SYMBOL + 1, 0, 256, values);
    pairs = {pairs, values};
    ready_mode(READY_ALWAYS);
  endtask

  // A second capture request placed at each edge around the end of a capture.
  // One taken while the capture runs is ignored and counted, and the capture
  // still ends on time; one taken after it starts a new capture.
  task automatic request_at_capture_end();
    logic [31:0] events_before;
    logic [31:0] events;
    logic [31:0] status;
    int unsigned closed_at;
    int ignored;
    int started;

    $display("[%s] second capture request at each edge around the end of a capture", test_name);
    ignored = 0;
    started = 0;
    for (int offset = 1018; offset <= 1030; offset++) begin
      read_register(REG_EVENTS, events_before);
      write_register_at(REG_CONTROL, RUNNING | CTRL_CAPTURE, closed_at);
      send_closing_at(with_closing({make_header(OP_WRITE, 1, REG_CONTROL), RUNNING | CTRL_CAPTURE}), closed_at + offset,
                      "second capture request");
      while (cycle < closed_at + 1100) @(negedge core_clk);
      read_register(REG_EVENTS, events);
      read_register(REG_STATUS, status);
      if (events[7:0] == events_before[7:0] + 8'd1) begin
        ignored++;
        if (status[ST_CAPTURE_BUSY] !== 1'b0)
          fail($sformatf("request %0d edges after the first, counted as ignored, yet STATUS %08h shows a capture still busy",
                         offset, status));
      end else if (events[7:0] == events_before[7:0]) begin
        started++;
      end else begin
        fail($sformatf("EVENTS %08h after %08h: one request counted more than once", events, events_before));
      end
      wait_status(32'(1 << ST_CAPTURE_BUSY), 32'h0, 3000, status);
    end
    if (ignored == 0 || started == 0)
      fail($sformatf("second requests from 1018 to 1030 edges after the first: %0d ignored, %0d started, the sweep misses the end",
                     ignored, started));
    $display("[%s] second requests from 1018 to 1030 edges after the first: %0d ignored, %0d started a capture", test_name,
             ignored, started);
  endtask

  task automatic run_captures();
    logic [31:0] status;
    logic [31:0] events;
    word_queue_t pairs;
    word_queue_t old_pairs;
    word_queue_t during_first;
    word_queue_t during_second;
    int unsigned first_taken [$];
    int unsigned second_taken [$];
    int unsigned requested_at;
    int found_first;
    int found_second;
    int first_latency;

    power_up();
    start_traffic(32'hA000_0004, 32'hB000_0004);
    cycles(100);
    soft_log_on = 1'b1;

    $display("[%s] first capture, with a second request while it runs", test_name);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAPTURE);
    requested_at = cycle;
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAPTURE);
    read_register(REG_STATUS, status);
    if (status[ST_CAPTURE_BUSY] !== 1'b1) fail($sformatf("STATUS %08h: symbol capture not busy", status));
    wait_status(32'(1 << ST_CAPTURE_BUSY), 32'h0, 3000, status);
    read_register(REG_EVENTS, events);
    check_value("EVENTS ignored capture requests", 32'(events[7:0]), 32'h1);
    read_symbols(pairs);
    check_capture("first capture", pairs, requested_at, found_first);
    if (found_first >= 0) first_latency = int'(soft_log_cycles[found_first] - requested_at);

    // read both symbol memories while the second capture writes them
    $display("[%s] second capture, with both symbol memories read while it runs", test_name);
    old_pairs = pairs;
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAPTURE);
    requested_at = cycle;
    ready_mode(READY_TOGGLE);
    read_memory_timed(MEM_SYMBOL, 192, 64, during_first, first_taken);
    read_memory_timed(MEM_SYMBOL + 1, 0, 256, during_second, second_taken);
    ready_mode(READY_ALWAYS);
    wait_status(32'(1 << ST_CAPTURE_BUSY), 32'h0, 3000, status);
    read_register(REG_EVENTS, events);
    check_value("EVENTS after the second capture", 32'(events[7:0]), 32'h1);
    read_symbols(pairs);
    check_capture("second capture", pairs, requested_at, found_second);

    // The ignored request of the first capture must not move its record.
    if (found_second >= 0 && int'(soft_log_cycles[found_second] - requested_at) != first_latency)
      fail($sformatf("first capture, with an ignored request, starts %0d cycles after its request, the second %0d",
                     first_latency, soft_log_cycles[found_second] - requested_at));
    check_read_during_capture("memory 8 during the capture", 0, 192, during_first, first_taken, old_pairs, pairs,
                              found_second);
    check_read_during_capture("memory 9 during the capture", 1, 0, during_second, second_taken, old_pairs, pairs,
                              found_second);
    if (found_first >= 0 && found_second >= 0 && found_second < found_first + SYMBOL_CAPTURE)
      fail("second capture overlaps the first");

    // Gains near 2.8, shaping sums near 4 and the fastest loops saturate the
    // stitcher and the loop integrator, and the capture must still follow the
    // soft words.
    $display("[%s] third capture, on a saturated stream", test_name);
    write_registers(REG_GAIN_A, {32'h07FF_07FF, 32'h0801_07FF});
    write_registers(REG_EQ_CONTROL, {32'h0000_0000, 32'h0000_0000});
    write_registers(REG_SHAPE_A, {32'h0000_01FF, 32'h0000_01FF, 32'h0000_0200, 32'h0000_01FF});
    write_registers(REG_SHAPE_B, {32'h0000_01FF, 32'h0000_0200, 32'h0000_01FF, 32'h0000_01FF});
    cycles(300);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAPTURE);
    requested_at = cycle;
    wait_status(32'(1 << ST_CAPTURE_BUSY), 32'h0, 3000, status);
    read_symbols(pairs);
    check_capture("third capture", pairs, requested_at, found_second);

    soft_log_on = 1'b0;
    request_at_capture_end();
  endtask

  task automatic run_registers();
    word_queue_t values;
    word_queue_t expected;
    logic [7:0] unlisted [6] = '{8'h0A, 8'h0F, 8'h26, 8'h3F, 8'h80, 8'hFF};

    power_up();

    // reset values, with every count from 1 to 4
    $display("[%s] reset values", test_name);
    read_registers(REG_ID, 4, values);
    expected = {ID_BASE + EQ_TAPS, 32'h0000_0003, 32'h0, 32'h0000_0400};
    foreach (values[i]) check_value($sformatf("reset value of %02h", i), values[i], expected[i]);
    read_registers(REG_GAIN_B, 3, values);
    expected = {32'h0000_0400, SHIFT_RESET, 32'h0000_1002};
    foreach (values[i]) check_value($sformatf("reset value of %02h", 4 + i), values[i], expected[i]);
    read_registers(REG_LOOP_CONTROL, 3, values);
    expected = {32'h0000_0A06, 32'h0000_1000, SHIFT_FRACTION_RESET};
    foreach (values[i]) check_value($sformatf("reset value of %02h", 7 + i), values[i], expected[i]);
    for (int j = 0; j < 16; j += 4) begin
      read_registers(REG_SHAPE_A + 8'(j), 4, values);
      foreach (values[i])
        check_value($sformatf("reset value of %02h", 16 + j + i), values[i], (j + i) % 8 == 0 ? 32'd128 : 32'd0);
    end
    expect_register(REG_STATUS, 32'h0);
    read_registers(REG_DISCARDS, 4, values);
    foreach (values[i]) check_value($sformatf("reset value of %02h", 34 + i), values[i], 32'h0);
    expect_centre_taps("reset");

    // unlisted addresses read zero
    foreach (unlisted[i]) expect_register(unlisted[i], 32'h0);
    expect_register(REG_TAP + 8'(EQ_TAPS), 32'h0);

    // writable fields only
    $display("[%s] field masks", test_name);
    write_register(REG_CONTROL, 32'hFFFF_FFC2);
    expect_register(REG_CONTROL, 32'h0000_00C2);

    // Both carriers are invalid from power-up, so every edge is a loss edge while bit 7 is 1
    $display("[%s] CONTROL bit 7 with both carriers invalid", test_name);
    control_at("bit 7 cleared at a loss edge", RUNNING, RUNNING | CTRL_HOLD);
    cycles(30);
    expect_register(REG_CONTROL, RUNNING | CTRL_HOLD);
    control_at("hold released with bit 7 at 0", RUNNING, RUNNING);
    cycles(30);
    expect_register(REG_CONTROL, RUNNING);
    control_at("bit 7 set while invalid", ON_LOSS, HELD_ON_LOSS);
    control_at("release while invalid", ON_LOSS, HELD_ON_LOSS);
    cycles(30);
    expect_register(REG_CONTROL, HELD_ON_LOSS);
    control_at("bit 7 cleared at a loss edge", RUNNING, RUNNING | CTRL_HOLD);
    control_at("hold released with bit 7 at 0", RUNNING, RUNNING);
    write_register(REG_CONTROL, 32'h0000_0003);
    write_registers(REG_COARSE_DELAY, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    read_registers(REG_COARSE_DELAY, 4, values);
    expected = {32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'hFFFF_FFFF};
    foreach (values[i]) check_value($sformatf("masked value of %02h", 2 + i), values[i], expected[i]);
    expect_register(REG_CAL_CONTROL, 32'h0000_1000);
    write_registers(REG_EQ_CONTROL, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    read_registers(REG_EQ_CONTROL, 4, values);
    expected = {32'h0000_FF07, 32'h0000_0F0F, 32'hFFFF_FFFF, 32'h00FF_FFFF};
    foreach (values[i]) check_value($sformatf("masked value of %02h", 6 + i), values[i], expected[i]);
    write_registers(REG_SHAPE_B + 8'd4, {32'hFFFF_FFFF, 32'hFFFF_FC00, 32'h0000_0155, 32'h8000_0200});
    read_registers(REG_SHAPE_B + 8'd4, 4, values);
    expected = {32'h0000_03FF, 32'h0, 32'h0000_0155, 32'h0000_0200};
    foreach (values[i]) check_value($sformatf("masked value of %02h", 28 + i), values[i], expected[i]);

    // packets that run across each boundary of four addresses
    write_registers(REG_SHAPE_A - 8'd1, {32'h0, 32'h0000_0101, 32'h0000_0102, 32'h0000_0103});
    write_registers(REG_SHAPE_A + 8'd3, {32'h0000_0104, 32'h0000_0105, 32'h0000_0106, 32'h0000_0107});
    write_registers(REG_SHAPE_A + 8'd7, {32'h0000_0108, 32'h0000_0109, 32'h0000_010A, 32'h0000_010B});
    write_registers(REG_SHAPE_B + 8'd3, {32'h0000_010C, 32'h0000_010D, 32'h0000_010E, 32'h0000_010F});
    for (int j = 0; j < 16; j += 4) begin
      read_registers(REG_SHAPE_A + 8'(j), 4, values);
      foreach (values[i])
        check_value($sformatf("SHAPE register %02h after packets across boundaries", 16 + j + i), values[i],
                    j + i == 15 ? 32'h0000_0200 : 32'h0000_0101 + 32'(j + i));
    end

    // read-only and unlisted addresses ignore writes
    write_register(REG_ID, 32'h0);
    write_registers(REG_STATUS, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    write_register(8'h0A, 32'hFFFF_FFFF);
    write_register(REG_TAP, 32'h1234_5678);
    expect_register(REG_ID, ID_BASE + EQ_TAPS);
    read_registers(REG_STATUS, 4, values);
    foreach (values[i]) check_value($sformatf("read-only %02h after a write", 32 + i), values[i], 32'h0);
    expect_register(8'h0A, 32'h0);
    expect_centre_taps("after a write");

    // core reset restores the reset values, bits 6 and 7 among them
    control_at("bit 7 set before the core reset", ON_LOSS, HELD_ON_LOSS);
    core_reset_assert();
    core_reset_release(8);
    expect_notice();
    expect_register(REG_CONTROL, RUNNING);
    expect_register(REG_COARSE_DELAY, 32'h0);
    expect_register(REG_CAL_CONTROL, 32'h0000_1000);
    expect_register(REG_SHIFT, SHIFT_RESET);
    expect_register(REG_SHIFT_FRACTION, SHIFT_FRACTION_RESET);
    expect_register(REG_SHAPE_B + 8'd4, 32'h0);

    // the carriers are still invalid, and set nothing until bit 7 is written again
    cycles(30);
    expect_register(REG_CONTROL, RUNNING);
    control_at("bit 7 written again after the core reset", ON_LOSS, HELD_ON_LOSS);
    expect_quiet("after the register checks", 30);
  endtask

  task automatic run_reset_x();
    power_up();
    start_traffic(32'hA000_0005, 32'hB000_0005);
    cycles(150);
    core_reset_assert();
    core_reset_release(10);
    expect_notice();
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the core reset");
    check_steady(100);
  endtask

  // Soft output hold model. Each CONTROL write of the run acts at edge W, the
  // second edge after its closing check word, because the parser registers
  // each word before it checks it. The word at W goes by the old bit.
  localparam int DROP_LIMIT = 255;

  bit hold_check_on = 1'b0;
  bit hold_bit = 1'b0;
  int hold_dropped = 0;
  int hold_total = 0;
  int hold_counts [int unsigned];
  logic [31:0] control_writes [int unsigned];
  bit soft_valid_at [int unsigned];
  bit stream_known = 1'b0;
  int unsigned stream_first = 0;
  int stream_words = 0;

  always @(posedge core_clk) begin
    int index;
    bit dropping;
    if (hold_check_on) begin
      if (!stream_known && !hold_bit && soft_valid === 1'b1) begin
        stream_known = 1'b1;
        stream_first = cycle;
      end

      // From the first word on the demapper makes one word a cycle, each the model's next.
      dropping = 1'b0;
      index = stream_known ? int'(cycle) - int'(stream_first) : -1;
      if (index >= 0 && index < stream_words) begin
        if (hold_bit) begin
          dropping = 1'b1;
          hold_total++;
          if (soft_valid !== 1'b0) fail($sformatf("soft word %0d offered while the output is held", index));
          if (soft_data !== soft_expected[index])
            fail($sformatf("soft_data while held: expected word %0d %08h, got %08h", index, soft_expected[index],
                           soft_data));
        end else if (soft_valid !== 1'b1) begin
          fail($sformatf("soft word %0d not offered with the output not held", index));
        end else if (soft_data !== soft_expected[index]) begin
          fail($sformatf("soft word %0d: expected %08h, got %08h", index, soft_expected[index], soft_data));
        end
      end else if (hold_bit && soft_valid === 1'b1) begin
        fail("soft_valid high while the output is held");
      end
      soft_valid_at[cycle] = soft_valid === 1'b1;

      // then the edge updates the bit and the count
      if (core_rst_n !== 1'b1) begin
        hold_bit = 1'b0;
        hold_dropped = 0;
      end else begin
        if (control_writes.exists(cycle) && (control_writes[cycle] & CTRL_CLEAR) != 0) hold_dropped = 0;
        else if (dropping && hold_dropped < DROP_LIMIT) hold_dropped++;
        if (control_writes.exists(cycle)) hold_bit = control_writes[cycle][6];
      end
      hold_counts[cycle] = hold_dropped;
    end
  end

  task automatic write_control(input logic [31:0] value, output int unsigned closed_at);
    send_words(with_closing({make_header(OP_WRITE, 1, REG_CONTROL), value}), closed_at);
    control_writes[closed_at + 2] = value;
  endtask

  // A read samples the count at the edge after its closing check word, so a
  // drop at the check word's own edge is in the value.
  task automatic expect_dropped(input string what);
    word_queue_t values;
    int unsigned closed_at;
    int unsigned end_at;
    int expected;
    send_words(with_closing({make_header(OP_READ, 1, REG_EVENTS)}), closed_at);
    collect_response(1, 16'(REG_EVENTS), values, end_at);
    if (!hold_counts.exists(closed_at)) abort_run($sformatf("no model count for edge %0d", closed_at));
    expected = hold_counts[closed_at];
    check_value($sformatf("EVENTS %s, read closed at edge %0d", what, closed_at), values[0], {8'(expected), 24'h0});
    $display("[%s] EVENTS %08h %s, model count %0d", test_name, values[0], what, expected);
  endtask

  // The word taken at edge W is the last delivered on a set and the last
  // dropped on a release.
  task automatic check_hold_edge(input string what, input int unsigned closed_at, input bit hold);
    int unsigned edge_w;
    edge_w = closed_at + 2;
    while (cycle <= edge_w + 1) @(negedge core_clk);
    if (hold) begin
      if (!soft_valid_at[edge_w]) fail($sformatf("%s: no word delivered at edge W (%0d)", what, edge_w));
      if (soft_valid_at[edge_w + 1]) fail($sformatf("%s: word offered at edge %0d, after edge W", what, edge_w + 1));
    end else begin
      if (soft_valid_at[edge_w]) fail($sformatf("%s: word offered at edge W (%0d)", what, edge_w));
      if (!soft_valid_at[edge_w + 1])
        fail($sformatf("%s: no word offered at edge %0d, after edge W", what, edge_w + 1));
    end
    if (hold)
      $display("[%s] %s: closing word at edge %0d, word %0d delivered at edge W, word %0d dropped", test_name, what,
               closed_at, edge_w - stream_first, edge_w + 1 - stream_first);
    else
      $display("[%s] %s: closing word at edge %0d, word %0d dropped at edge W, word %0d offered", test_name, what,
               closed_at, edge_w - stream_first, edge_w + 1 - stream_first);
  endtask

  task automatic wait_word(input int index);
    int waited;
    waited = 0;
    while (!stream_known || int'(cycle) < int'(stream_first) + index) begin
      @(negedge core_clk);
      if (++waited > 20000) abort_run($sformatf("soft word %0d not reached", index));
    end
  endtask

  // The workload case gives the model's words. The first part sets and
  // releases the hold mid-stream; the second plays the case again with the
  // hold set by the first packet after a core reset.
  task automatic run_soft_hold();
    string folder;
    logic [31:0] meta [8];
    logic [31:0] config_words [MAX_CONFIG];
    word_queue_t packet;
    logic [31:0] control;
    logic [31:0] first_events;
    logic [31:0] later_events;
    logic [31:0] status;
    int unsigned at;
    int unsigned closed_at;
    int unsigned released_adc;
    int unsigned expected_at;
    int first_offset;
    int config_count;
    int soft_count;

    folder = {cases_dir, "/workload/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "adc_a.hex"});
    require_file({folder, "adc_b.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "soft.hex"});
    foreach (meta[i]) meta[i] = 'x;
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    if ($isunknown({meta[0], meta[1], meta[2], meta[5]})) abort_run("meta.hex is short");
    if (meta[5] != EQ_TAPS) abort_run($sformatf("vectors made for %0d taps, the design has %0d", meta[5], EQ_TAPS));
    config_count = int'(meta[1]);
    soft_count = int'(meta[2]);
    if (config_count < 4 || config_count > MAX_CONFIG || soft_count < 1200 || soft_count > MAX_SOFT)
      abort_run("workload case out of range");
    u_source_a.load({folder, "adc_a.hex"}, int'(meta[0]));
    u_source_b.load({folder, "adc_b.hex"}, int'(meta[0]));
    $readmemh({folder, "config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "soft.hex"}, soft_expected, 0, soft_count - 1);

    // The second part writes CONTROL itself, so the case must end with that write.
    packet = with_closing({make_header(OP_WRITE, 1, REG_CONTROL), config_words[config_count - 2]});
    if (config_words[config_count - 3] !== packet[0] || config_words[config_count - 1] !== packet[2])
      abort_run("config.hex does not end with a write of CONTROL");
    control = config_words[config_count - 2];

    power_up();
    expect_register(REG_ID, ID_BASE + EQ_TAPS);
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP);
    expect_register(REG_EVENTS, 32'h0);

    // start the case with the hold at 0
    $display("[%s] workload case, hold set and released mid-stream", test_name);
    packet = {};
    for (int i = 0; i < config_count; i++) packet.push_back(config_words[i]);
    send_words(packet, at);
    soft_low_required = 1'b0;
    stream_words = soft_count;
    hold_check_on = 1'b1;
    adc_release(1'b1, 1'b1);
    released_adc = cycle;
    wait_word(0);
    first_offset = int'(stream_first) - int'(released_adc);
    $display("[%s] first soft word at edge %0d, %0d cycles after the ADC release", test_name, stream_first,
             first_offset);

    // hold set, read while held, released
    wait_word(150);
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_HOLD, closed_at);
    check_hold_edge("hold set", closed_at, 1'b1);
    cycles(25);
    expect_dropped("while held");
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_HOLD);
    at = closed_at;
    write_control(CTRL_LMS | CTRL_LOOP, closed_at);
    check_hold_edge("hold released", closed_at, 1'b0);
    $display("[%s] held from the closing word at edge %0d to the one at edge %0d: %0d words", test_name, at,
             closed_at, closed_at - at);
    expect_dropped("after the release");
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP);
    cycles(40);

    // hold and clear in one packet, then clear while held up to the limit
    $display("[%s] hold set with clear counters, then clear counters while held", test_name);
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_HOLD | CTRL_CLEAR, closed_at);
    expect_dropped("right after hold and clear in one packet");
    cycles(20);
    expect_dropped("20 cycles after hold and clear");
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_HOLD | CTRL_CLEAR, closed_at);
    at = closed_at;
    expect_dropped("right after clear counters while held");
    cycles(30);
    expect_dropped("30 cycles after clear counters while held");
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_HOLD);
    while (cycle < at + DROP_LIMIT + 20) @(negedge core_clk);
    expect_dropped("held past 255 words");
    write_control(CTRL_LMS | CTRL_LOOP, closed_at);
    check_hold_edge("hold released at 255", closed_at, 1'b0);
    expect_dropped("after the release at 255");
    cycles(40);

    // A word dropped at the edge of a clear counters is not counted.
    $display("[%s] hold released with clear counters", test_name);
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_HOLD, closed_at);
    check_hold_edge("hold set again", closed_at, 1'b1);
    cycles(20);
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_CLEAR, closed_at);
    check_hold_edge("hold released with clear counters", closed_at, 1'b0);
    expect_dropped("after the release with clear counters");
    at = closed_at + 2 - stream_first;
    if (at + 300 >= soft_count) abort_run("workload case too short for the run");
    wait_word(at + 300);
    stream_words = at + 300;
    $display("[%s] first part: soft words 0 to %0d checked, %0d of them dropped", test_name, at + 300, hold_total);

    // again from a core reset with both ADCs held, the hold set by the first packet after it
    $display("[%s] hold set by the first packet after a core reset", test_name);
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    core_reset_assert();
    stream_known = 1'b0;
    stream_words = 0;
    core_reset_release(0);
    for (int edge_count = 1; edge_count <= RESET_END_EDGE; edge_count++) begin
      @(posedge core_clk);
      if (cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready %b at edge %0d after the core reset release, before the reset ends", cfg_ready,
                       edge_count));
    end
    @(negedge core_clk);
    expected_at = cycle;
    packet = with_closing({make_header(OP_WRITE, 1, REG_CONTROL), CTRL_LMS | CTRL_LOOP | CTRL_HOLD});
    send_word(packet[0], at);
    if (at != expected_at)
      fail($sformatf("header offered in the first cycle after the core reset taken in cycle %0d, not %0d", at,
                     expected_at));
    send_word(packet[1], at);
    send_word(packet[2], closed_at);
    control_writes[closed_at + 2] = packet[1];
    if (closed_at + 2 != expected_at + 4)
      fail($sformatf("earliest edge W after the core reset is %0d, not %0d, the fifth after the reset ended",
                     closed_at + 2, expected_at + 4));
    expect_notice();
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_HOLD);

    // the case's configuration, its CONTROL write keeping the hold
    packet = {};
    for (int i = 0; i < config_count - 3; i++) packet.push_back(config_words[i]);
    send_words(packet, at);
    write_control(control | CTRL_HOLD, closed_at);
    soft_low_required = 1'b0;
    expect_register(REG_CONTROL, (control | CTRL_HOLD) & ~CTRL_MARK);
    expect_dropped("before the ADCs start");

    // Every word is dropped from the first on, which comes as early after the release as before.
    stream_words = soft_count;
    adc_release(1'b1, 1'b1);
    stream_first = cycle + first_offset;
    stream_known = 1'b1;
    wait_word(1);
    if (soft_valid_at[stream_first] || soft_valid_at[stream_first - 1])
      fail("soft word offered after the core reset with the hold set");
    $display("[%s] first word due at edge %0d with the output held", test_name, stream_first);
    wait_word(120);
    expect_dropped("after the core reset, while held");
    write_control(control & ~CTRL_MARK, closed_at);
    check_hold_edge("hold released after the core reset", closed_at, 1'b0);
    expect_dropped("after the release");
    at = closed_at + 2 - stream_first;
    wait_word(at + 300);
    stream_words = at + 300;
    $display("[%s] second part: soft words 0 to %0d checked, %0d dropped in both parts", test_name, at + 300,
             hold_total);

    // An ADC reset while held stops the words, so the count stands until the carrier is back.
    $display("[%s] ADC B reset while held", test_name);
    write_control((control & ~CTRL_MARK) | CTRL_HOLD, closed_at);
    cycles(20);
    adc_b_rst_n = 1'b0;
    cycles(20);
    read_register(REG_EVENTS, first_events);
    cycles(40);
    read_register(REG_EVENTS, later_events);
    check_value("EVENTS 40 cycles later in the ADC B reset", later_events, first_events);
    if (first_events[31:24] < 8'd20 || first_events[23:0] != 24'h0)
      fail($sformatf("EVENTS %08h in the ADC B reset: expected at least the 20 words dropped before it", first_events));
    adc_release(1'b0, 1'b1);
    wait_status(32'h3, 32'h3, 400, status);
    write_control(control | CTRL_HOLD, closed_at);
    cycles(30);
    read_register(REG_EVENTS, later_events);
    if (later_events[31:24] <= first_events[31:24] && later_events[31:24] != 8'hFF)
      fail($sformatf("EVENTS %08h with both carriers valid again: no drop counted since %08h", later_events,
                     first_events));
    $display("[%s] EVENTS %08h in the ADC B reset, %08h with both carriers valid again", test_name, first_events,
             later_events);
    write_control(control & ~CTRL_MARK, closed_at);
    wait_soft(1'b1, 40, "after the hold was released");

    // A core reset clears the bit and the count, so the stream comes back without a write.
    $display("[%s] core reset while held", test_name);
    write_control((control & ~CTRL_MARK) | CTRL_HOLD, closed_at);
    cycles(30);
    read_register(REG_EVENTS, first_events);
    if (first_events[31:24] == 8'h0) fail("EVENTS 00000000 before the core reset: no dropped word counted");
    core_reset_assert();
    core_reset_release(4);
    expect_notice();
    expect_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP);
    expect_register(REG_EVENTS, 32'h0);
    mark_calibrated();
    wait_soft(1'b1, 1000, "after the core reset that ended the hold");
    check_steady(100);
    hold_check_on = 1'b0;
  endtask

  // watchdog
  task automatic watchdog(input real limit_ns);
    while (running) begin
      #10ns;
      if (now_ns() > limit_ns) abort_run($sformatf("watchdog: run %s still going at %0.1f ns", test_name, limit_ns));
    end
  endtask

  // Give each run a process of its own. The simulator inlines every task into
  // the process that calls it, and one process holding all runs compiles for
  // many minutes.
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  `define BENCH_RUN(NAME, CALL) \
    initial begin \
      wait (run_started); \
      if (test_name == NAME) begin \
        CALL; \
        run_finished = 1'b1; \
      end \
    end

  `BENCH_RUN("workload", run_workload())
  `BENCH_RUN("known_channel", run_known_channel())
  `BENCH_RUN("reset_core", run_reset_core())
  `BENCH_RUN("reset_adc", run_reset_adc())
  `BENCH_RUN("reset_bus", run_reset_bus())
  `BENCH_RUN("adc_stop", run_adc_stop())
  `BENCH_RUN("packets", run_packets())
  `BENCH_RUN("calibration", run_calibration())
  `BENCH_RUN("refresh", run_refresh())
  `BENCH_RUN("captures", run_captures())
  `BENCH_RUN("registers", run_registers())
  `BENCH_RUN("reset_x", run_reset_x())
  `BENCH_RUN("soft_hold", run_soft_hold())

  `undef BENCH_RUN

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("[%s] core_clk period %0.3f ns, %0d taps", test_name, core_period, EQ_TAPS);

    case (test_name)
      "workload", "known_channel": limit = 400000.0;
      "calibration": limit = 300000.0;
      "refresh": limit = 200000.0;
      default: limit = 60000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    fork
      watchdog(limit);
    join_none

    case (test_name)
      "workload", "known_channel", "reset_core", "reset_adc", "reset_bus", "adc_stop", "packets", "calibration",
      "refresh", "captures", "registers", "reset_x", "soft_hold": run_started = 1'b1;
      default: abort_run({"unknown run ", test_name});
    endcase
    wait (run_finished);

    if (!aborted) begin
      if (!bus_tracking) fail("memory bus never carried words");
      $display("[%s] %0d bus words checked, %0d soft words seen, %0d cycles", test_name, bus_words, soft_beats,
               cycle);
      end_run();
    end
  end

endmodule
