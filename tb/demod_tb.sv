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

  // ADC clocks start in one phase and stop low
  initial begin
    #0.1ns;
    while (running) begin
      #(adc_a_half * 1ns);
      if (adc_a_run || adc_a_clk) adc_a_clk = ~adc_a_clk;
    end
  end

  initial begin
    #0.1ns;
    while (running) begin
      #(ADC_HALF_NS * 1ns);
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

  always @(posedge core_clk) begin
    if (core_low_edges >= RESET_GATE_EDGES || core_since_assert == RESET_GATE_EDGES) begin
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
    folder = {"tests/cases/", name, "/"};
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
    folder = {"tests/cases/", name, "/"};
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

  task automatic run_known_channel();
    run_vectors("known_channel", 1'b1, 1'b1);
    run_early_taps("known_channel");
  endtask

  // The saturation case clips the interpolator both ways in every carrier
  // component, which no other case reaches.
  task automatic run_workload();
    run_vectors("workload", 1'b0, 1'b1);
    run_vectors("saturation", 1'b1, 1'b0);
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

  task automatic run_reset_adc();
    logic [31:0] value;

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
  endtask

  // The bus resets run alone, with both carriers and the soft stream running
  // and a register read during each, so the other domains must not notice.
  task automatic run_reset_bus();
    int unsigned start_cycle;
    int unsigned start_beats;
    logic [31:0] value;

    power_up();
    start_traffic(32'hA000_0006, 32'hB000_0006);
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

    // the soft stream runs on through every bus reset
    @(negedge core_clk);
    if (soft_beats - start_beats != cycle - start_cycle)
      fail($sformatf("soft stream broken by the bus resets: %0d beats in %0d cycles", soft_beats - start_beats,
                     cycle - start_cycle));
    expect_register(REG_RESTARTS, 32'h0);
    $display("[%s] %0d soft words in %0d cycles across the bus resets", test_name, soft_beats - start_beats,
             cycle - start_cycle);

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

  task automatic run_adc_stop();
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] status;
    real stopped;

    power_up();
    start_traffic(32'hA000_0003, 32'hB000_0003);
    cycles(150);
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

  // one captured sample, {I, Q}, of the 2,048 of a carrier
  function automatic logic [15:0] captured_sample(input word_queue_t words, input int n);
    logic [31:0] word;
    word = words[n / 2];
    return n % 2 == 0 ? word[15:0] : word[31:16];
  endfunction

  // C(L) over the captured samples and its magnitude estimate, as the calibrator forms them
  task automatic correlate(input word_queue_t a_words, input word_queue_t b_words, input int lag,
                           output logic [31:0] estimate, output bit im_positive);
    logic [15:0] a;
    logic [15:0] b;
    logic [31:0] re;
    logic [31:0] im;
    logic [31:0] magnitude_re;
    logic [31:0] magnitude_im;
    re = '0;
    im = '0;
    for (int n = CAL_FIRST; n <= CAL_LAST; n++) begin
      a = captured_sample(a_words, n);
      b = captured_sample(b_words, n + lag);
      re += 32'(int'($signed(a[15:8])) * int'($signed(b[15:8])) + int'($signed(a[7:0])) * int'($signed(b[7:0])));
      im += 32'(int'($signed(a[7:0])) * int'($signed(b[15:8])) - int'($signed(a[15:8])) * int'($signed(b[7:0])));
    end
    magnitude_re = re[31] ? -re : re;
    magnitude_im = im[31] ? -im : im;
    estimate = magnitude_re > magnitude_im ? magnitude_re + (magnitude_im >> 1) : magnitude_im + (magnitude_re >> 1);
    im_positive = !im[31] && im != 0;
  endtask

  // Read both carriers' sample memories whole and check CAL_RESULT against
  // the peak found in them.
  task automatic check_correlation(input string what, output word_queue_t a_words, output word_queue_t b_words);
    word_queue_t values;
    logic [31:0] result;
    logic [31:0] estimate;
    logic [31:0] peak;
    bit positive;
    int peak_lag;

    a_words = {};
    b_words = {};
    for (int m = 0; m < 4; m++) begin
      read_memory(MEM_SAMPLE_A + m, 0, 256, values);
      a_words = {a_words, values};
      read_memory(MEM_SAMPLE_B + m, 0, 256, values);
      b_words = {b_words, values};
    end
    peak = '0;
    peak_lag = CAL_LAG_MIN;
    for (int lag = CAL_LAG_MIN; lag <= CAL_LAG_MAX; lag++) begin
      correlate(a_words, b_words, lag, estimate, positive);
      if (lag == CAL_LAG_MIN || estimate > peak) begin
        peak = estimate;
        peak_lag = lag;
      end
    end
    read_register(REG_CAL_RESULT, result);
    check_value($sformatf("%s CAL_RESULT from the read-back samples", what), result, {peak[31:8], 8'(peak_lag)});
  endtask

  task automatic run_calibration();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] gain;
    logic [31:0] delay;
    logic [31:0] expected_gain;
    logic [31:0] events;
    word_queue_t a_words;
    word_queue_t b_words;
    word_queue_t a_late;
    word_queue_t b_late;
    int lag;
    bit any_nonzero;

    // identical carriers with no shift correlate at lag 0 with a real peak
    power_up();
    write_register(REG_SHIFT, 32'h0);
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

    $display("[%s] full calibration", test_name);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    soft_low_required = 1'b0;
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);

    // A second request is ignored, and a read-back of the last words of each
    // carrier waits until the capture has written them.
    cycles(200);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    $display("[%s] read-back of sample memories 3 and 7 during the capture at cycle %0d", test_name, cycle);
    read_memory(MEM_SAMPLE_A + 3, 248, 8, a_late);
    read_memory(MEM_SAMPLE_B + 3, 248, 8, b_late);
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] !== 1'b1) fail($sformatf("STATUS %08h: calibration ended before the correlation", status));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 150000, status);
    $display("[%s] calibration ended at cycle %0d, STATUS %08h", test_name, cycle, status);
    read_register(REG_CAL_RESULT, result);
    read_register(REG_COARSE_DELAY, delay);
    read_register(REG_GAIN_B, gain);
    lag = int'($signed(result[7:0]));
    if (status[ST_CALIBRATED] === status[ST_FAILED])
      fail($sformatf("STATUS %08h: calibrated and margin failed must differ", status));
    if (status[ST_ABORTED] !== 1'b0) fail($sformatf("STATUS %08h: calibration marked aborted", status));
    if (lag < CAL_LAG_MIN || lag > CAL_LAG_MAX) fail($sformatf("CAL_RESULT %08h: lag out of range", result));
    if (status[ST_CALIBRATED] !== 1'b1) fail($sformatf("identical carriers failed calibration, CAL_RESULT %08h", result));
    check_value("CAL_RESULT lag for identical carriers", {24'h0, result[7:0]}, 32'h0);
    if (result[31:8] == 24'h0) fail("CAL_RESULT peak estimate is zero");
    check_value("COARSE_DELAY after calibration", delay, 32'h0);

    // Im C(0) of identical carriers is exactly zero, so the gain turns negative
    expected_gain = rotate_gain(32'h0000_0400, 1'b0);
    check_value("GAIN_B after calibration", gain, expected_gain);

    // read back every sample word of each carrier
    check_correlation("identical carriers:", a_words, b_words);
    any_nonzero = 1'b0;
    foreach (a_words[i]) begin
      check_value($sformatf("sample word %0d, B against A", i), b_words[i], a_words[i]);
      if (a_words[i] != 0) any_nonzero = 1'b1;
    end
    if (!any_nonzero) fail("captured samples are all zero");
    foreach (a_late[i]) begin
      check_value($sformatf("sample word %0d of memory 3, read during the capture", 248 + i), a_late[i],
                  a_words[768 + 248 + i]);
      check_value($sformatf("sample word %0d of memory 7, read during the capture", 248 + i), b_late[i],
                  b_words[768 + 248 + i]);
    end
    read_register(REG_EVENTS, events);
    check_value("EVENTS ignored calibration requests", 32'(events[7:0]), 32'h1);

    $display("[%s] calibration that fails its margin, marked calibrated while busy", test_name);
    write_register(REG_CAL_CONTROL, 32'hFFFF_FFFF);
    write_register(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL);
    wait_status(32'(1 << ST_CAL_BUSY), 32'(1 << ST_CAL_BUSY), 200, status);
    mark_now();
    read_register(REG_STATUS, status);
    if (status[ST_CAL_BUSY] === 1'b1 && status[ST_CALIBRATED] !== 1'b1)
      fail($sformatf("STATUS %08h: mark calibrated did not act during a calibration", status));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 150000, status);
    if (status[ST_FAILED] !== 1'b1 || status[ST_CALIBRATED] !== 1'b0 || status[ST_ABORTED] !== 1'b0)
      fail($sformatf("STATUS %08h after a calibration below the minimum peak: expected failed only", status));
    expect_register(REG_COARSE_DELAY, delay);
    expect_register(REG_GAIN_B, expected_gain);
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
  // that its new coarse delay causes.
  task automatic timed_calibration(output int unsigned start_at, output int unsigned fall_at);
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

  // A refresh moves the coarse delay of B against the peak, held to 0 to 252,
  // and a configuration write in the refresh cycle wins over it.
  task automatic run_refresh();
    int unsigned start_at;
    int unsigned fall_at;
    int unsigned write_at;
    int unsigned target;
    int unsigned closed_at;
    int refresh_offset;
    int write_offset;
    logic [31:0] status;
    logic [31:0] events;
    word_queue_t packet;

    power_up();
    write_register(REG_SHIFT, 32'h0);
    write_register(REG_CAL_CONTROL, 32'h0);

    // B six samples early and turned by -0.2 rad: lag -6, delay 248 + 6 held to 252, positive turn
    $display("[%s] carrier B six samples early, delays at 248", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_F8F8);
    write_register(REG_GAIN_B, 32'h0F38_03EC);
    start_traffic(32'hC000_0002, 32'hC000_0002);
    u_source_b.shift_stream(6);
    timed_calibration(start_at, fall_at);
    refresh_offset = int'(fall_at - start_at);
    $display("[%s] calibration started at cycle %0d, soft_valid fell %0d cycles later", test_name, start_at,
             refresh_offset);
    expect_lag(-6);
    expect_register(REG_COARSE_DELAY, 32'h0000_FCF8);
    expect_register(REG_GAIN_B, rotate_gain(32'h0F38_03EC, 1'b1));

    // time a plain write of the coarse delay in the same way
    wait_soft(1'b1, 1000, "after the refresh");
    cycles(100);
    write_register_at(REG_COARSE_DELAY, 32'h0000_FAF8, write_at);
    wait_soft_fall(200, "after a write of COARSE_DELAY", fall_at);
    write_offset = int'(fall_at - write_at);
    $display("[%s] soft_valid fell %0d cycles after a COARSE_DELAY write", test_name, write_offset);

    // B three samples late: lag 3, delay 2 - 3 held to 0, and GAIN_B written in the refresh cycle
    $display("[%s] carrier B three samples late, GAIN_B written in the refresh cycle", test_name);
    write_register(REG_COARSE_DELAY, 32'h0000_0202);
    write_register(REG_GAIN_B, 32'h0000_0400);
    u_source_b.shift_stream(-3);
    wait_soft(1'b1, 1000, "before the second calibration");
    cycles(600);
    write_register_at(REG_CONTROL, CTRL_LMS | CTRL_LOOP | CTRL_CAL, start_at);
    target = start_at + refresh_offset - write_offset;
    packet = with_closing({make_header(OP_WRITE, 1, REG_GAIN_B), 32'h0000_03F0});
    while (cycle + 2 < target) @(negedge core_clk);
    send_words(packet, closed_at);
    if (closed_at != target)
      fail($sformatf("GAIN_B write closed at cycle %0d, not at %0d", closed_at, target));
    wait_soft_fall(200, "after the refresh cycle", fall_at);
    if (fall_at != start_at + refresh_offset)
      fail($sformatf("soft_valid fell %0d cycles after the start, %0d in the first calibration",
                     fall_at - start_at, refresh_offset));
    wait_status(32'(1 << ST_CAL_BUSY), 32'h0, 1000, status);
    expect_lag(3);
    expect_register(REG_COARSE_DELAY, 32'h0000_0002);
    expect_register(REG_GAIN_B, 32'h0000_03F0);
    read_register(REG_EVENTS, events);
    check_value("EVENTS calibrator writes lost", 32'(events[15:8]), 32'h1);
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
  endtask

  task automatic run_registers();
    word_queue_t values;
    word_queue_t expected;
    logic [7:0] unlisted [6] = '{8'h09, 8'h0F, 8'h26, 8'h3F, 8'h80, 8'hFF};

    power_up();

    // reset values, with every count from 1 to 4
    $display("[%s] reset values", test_name);
    read_registers(REG_ID, 4, values);
    expected = {ID_BASE + EQ_TAPS, 32'h0000_0003, 32'h0, 32'h0000_0400};
    foreach (values[i]) check_value($sformatf("reset value of %02h", i), values[i], expected[i]);
    read_registers(REG_GAIN_B, 3, values);
    expected = {32'h0000_0400, 32'h2492_DB6E, 32'h0000_1002};
    foreach (values[i]) check_value($sformatf("reset value of %02h", 4 + i), values[i], expected[i]);
    read_registers(REG_LOOP_CONTROL, 2, values);
    expected = {32'h0000_0A06, 32'h0000_1000};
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
    expect_register(REG_CONTROL, 32'h0000_0042);
    write_register(REG_CONTROL, 32'h0000_0003);
    write_registers(REG_COARSE_DELAY, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    read_registers(REG_COARSE_DELAY, 4, values);
    expected = {32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'hFFFF_FFFF};
    foreach (values[i]) check_value($sformatf("masked value of %02h", 2 + i), values[i], expected[i]);
    expect_register(REG_CAL_CONTROL, 32'h0000_1000);
    write_registers(REG_EQ_CONTROL, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    read_registers(REG_EQ_CONTROL, 3, values);
    expected = {32'h0000_FF07, 32'h0000_0F0F, 32'hFFFF_FFFF};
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
    write_register(8'h09, 32'hFFFF_FFFF);
    write_register(REG_TAP, 32'h1234_5678);
    expect_register(REG_ID, ID_BASE + EQ_TAPS);
    read_registers(REG_STATUS, 4, values);
    foreach (values[i]) check_value($sformatf("read-only %02h after a write", 32 + i), values[i], 32'h0);
    expect_register(8'h09, 32'h0);
    expect_centre_taps("after a write");

    // core reset restores the reset values
    core_reset_assert();
    core_reset_release(8);
    expect_notice();
    expect_register(REG_COARSE_DELAY, 32'h0);
    expect_register(REG_CAL_CONTROL, 32'h0000_1000);
    expect_register(REG_SHAPE_B + 8'd4, 32'h0);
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

  // Soft output hold model. Each CONTROL write of the run acts at edge W, one
  // edge after its closing check word, so the word at W goes by the old bit.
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
    control_writes[closed_at + 1] = value;
  endtask

  // A read returns the count as it stood at the edge that takes its closing
  // check word, before any drop at that edge.
  task automatic expect_dropped(input string what);
    word_queue_t values;
    int unsigned closed_at;
    int unsigned end_at;
    int expected;
    send_words(with_closing({make_header(OP_READ, 1, REG_EVENTS)}), closed_at);
    collect_response(1, 16'(REG_EVENTS), values, end_at);
    if (!hold_counts.exists(closed_at - 1)) abort_run($sformatf("no model count for edge %0d", closed_at - 1));
    expected = hold_counts[closed_at - 1];
    check_value($sformatf("EVENTS %s, read closed at edge %0d", what, closed_at), values[0], {8'(expected), 24'h0});
    $display("[%s] EVENTS %08h %s, model count %0d", test_name, values[0], what, expected);
  endtask

  // The word taken at edge W is the last delivered on a set and the last
  // dropped on a release.
  task automatic check_hold_edge(input string what, input int unsigned closed_at, input bit hold);
    int unsigned edge_w;
    edge_w = closed_at + 1;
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

    folder = "tests/cases/workload/";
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
    at = closed_at + 1 - stream_first;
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
    control_writes[closed_at + 1] = packet[1];
    if (closed_at + 1 != expected_at + 3)
      fail($sformatf("earliest edge W after the core reset is %0d, not %0d, the fourth after the reset ended",
                     closed_at + 1, expected_at + 3));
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
    at = closed_at + 1 - stream_first;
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
