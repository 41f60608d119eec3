// Release 1.3 against the present RTL

// The clock period comes from a plusarg, so delays are not constants.
// verilator lint_off ZERODLY

`include "bench_pkg.sv"
`include "adc_source.sv"

module compare_tb;

  import demod_pkg::*;
  import bench_pkg::*;

  localparam real ADC_HALF_NS = 0.714;
  localparam real BUS_HALF_NS = 0.625;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_PRINTED = 20;

  // A reset is in traffic when soft and status words were taken this recently.
  localparam int TRAFFIC_CYCLES = 64;

  // least that a passing run compares besides the workload's soft words
  localparam int MIN_STATUS_WORDS = 1000;
  localparam int MIN_CONFIG_WORDS = 300;
  localparam int MIN_BUS_WORDS = 2000;

  // release 1.3 reads ID as 0xDE30_0100 + EQ_TAPS, the present RTL as 0xDE30_0400 + EQ_TAPS
  localparam logic [31:0] ID_OLD = 32'hDE30_0100 + 32'(EQ_TAPS);
  localparam logic [7:0] REVISION_OLD = 8'h01;
  localparam logic [7:0] REVISION_NEW = 8'h04;

  // Release 1.3's steps. Release 1.3 ignores SHIFT_FRACTION, an unlisted address there.
  localparam logic [31:0] SHIFT_OLD = 32'h2492_DB6E;

  // CONTROL bit 7, which bench_pkg does not name
  localparam logic [31:0] CTRL_HOLD_ON_LOSS = 32'h80;

  // bus word whose bit 100 a planted run flips on the present copy, and
  // the workload's soft word after which bit 8 of one ADC A sample is flipped
  localparam int PLANTED_BUS_WORD = 1000;
  localparam int PLANTED_SAMPLE_WORD = 1000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;

  // inputs of both copies
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              adc_a_clk = 1'b0;
  logic              adc_a_rst_n = 1'b1;
  logic [15:0]       adc_a_data;
  logic              adc_b_clk = 1'b0;
  logic              adc_b_rst_n = 1'b1;
  logic [15:0]       adc_b_data;
  logic              cfg_valid = 1'b0;
  logic [31:0]       cfg_data = '0;
  logic              sts_ready = 1'b1;
  logic              bus_clk = 1'b0;
  logic              bus_rst_n = 1'b1;
  logic [MBUS_W-1:0] mbus_in = '0;
  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;

  // The present copy takes cfg_data and mbus_in through these masks. They
  // are 0 except in a run that plants a difference.
  logic [31:0]       planted = '0;
  logic [MBUS_W-1:0] planted_bus = '0;
  logic [15:0]       planted_sample = '0;

  // outputs of release 1.3 (old) and of the present RTL (new)
  logic              cfg_ready_old;
  logic              sts_valid_old;
  logic [31:0]       sts_data_old;
  logic              soft_valid_old;
  logic [31:0]       soft_data_old;
  logic [MBUS_W-1:0] mbus_out_old;
  logic [15:0]       scan_out_old;
  logic              cfg_ready_new;
  logic              sts_valid_new;
  logic [31:0]       sts_data_new;
  logic              soft_valid_new;
  logic [31:0]       soft_data_new;
  logic [MBUS_W-1:0] mbus_out_new;
  logic [15:0]       scan_out_new;

  release13_demod u_old (
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_data  (adc_b_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready_old),
    .cfg_data    (cfg_data),
    .sts_valid   (sts_valid_old),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data_old),
    .soft_valid  (soft_valid_old),
    .soft_data   (soft_data_old),
    .bus_clk     (bus_clk),
    .bus_rst_n   (bus_rst_n),
    .mbus_in     (mbus_in),
    .mbus_out    (mbus_out_old),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out_old)
  );

  demod u_new (
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_data  (adc_a_data ^ planted_sample),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_data  (adc_b_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready_new),
    .cfg_data    (cfg_data ^ planted),
    .sts_valid   (sts_valid_new),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data_new),
    .soft_valid  (soft_valid_new),
    .soft_data   (soft_data_new),
    .bus_clk     (bus_clk),
    .bus_rst_n   (bus_rst_n),
    .mbus_in     (mbus_in ^ planted_bus),
    .mbus_out    (mbus_out_new),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out_new)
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
  real core_period = 0.714;
  bit running = 1'b1;
  bit plant_hold = 1'b0;
  bit plant_bus = 1'b0;
  bit plant_sample = 1'b0;
  int unsigned cycle = 0;
  int problems = 0;
  int sts_mode = READY_ALWAYS;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void note(input string text);
    $display("[compare] %0.1f ns, cycle %0d: %s", now_ns(), cycle, text);
    $fflush();
  endfunction

  function automatic void problem(input string text);
    problems++;
    $display("ERROR %0.3f ns (cycle %0d): %s", now_ns(), cycle, text);
    $fflush();
  endfunction

  task automatic abort_run(input string why);
    problem(why);
    $display("COMPARE FAIL aborted: %s", why);
    $fflush();
    $finish;
    wait (1'b0);
  endtask

  // Assert every reset 1 ps after time zero, so that the asynchronous
  // synchronizer flops see an edge.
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

  initial begin
    #0.1ns;
    while (running) begin
      #(ADC_HALF_NS * 1ns);
      adc_a_clk = ~adc_a_clk;
    end
  end

  initial begin
    #0.1ns;
    while (running) begin
      #(ADC_HALF_NS * 1ns);
      adc_b_clk = ~adc_b_clk;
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
    draw = mix(ready_count ^ 32'h5A5A_1300);
    sts_ready = sts_mode == READY_TOGGLE ? draw[7] : 1'b1;
  end

  task automatic ready_mode(input int mode);
    sts_mode = mode;
    if (mode == READY_ALWAYS) sts_ready = 1'b1;
  endtask

  // memory bus traffic
  int unsigned bus_count = 0;

  always @(negedge bus_clk) begin
    for (int i = 0; i < MBUS_W / 32; i++) mbus_in[32*i +: 32] = mix(bus_count * 16 + i + 32'h0B05_1300);
    planted_bus = plant_bus && bus_count == PLANTED_BUS_WORD ? MBUS_W'(1) << 100 : '0;
    bus_count++;
  end

  // comparison
  localparam int PORTS = 7;
  localparam int PORT_CFG_READY = 0;
  localparam int PORT_STS_VALID = 1;
  localparam int PORT_STS_DATA = 2;
  localparam int PORT_SOFT_VALID = 3;
  localparam int PORT_SOFT_DATA = 4;
  localparam int PORT_MBUS_OUT = 5;
  localparam int PORT_SCAN_OUT = 6;
  localparam string PORT_NAMES [PORTS] = '{"cfg_ready", "sts_valid", "sts_data", "soft_valid", "soft_data",
                                           "mbus_out", "scan_out"};

  int unsigned differences = 0;
  int unsigned port_differences [PORTS];
  int unsigned core_cycles = 0;
  int unsigned bus_cycles = 0;
  int unsigned soft_words = 0;
  int unsigned status_words = 0;
  int unsigned config_words = 0;
  int unsigned bus_words = 0;
  int unsigned id_reads = 0;
  int unsigned revision_words = 0;
  int unsigned last_soft_cycle = 0;
  int unsigned last_status_cycle = 0;
  int unsigned last_bus_word = 0;
  bit id_window = 1'b0;

  initial foreach (port_differences[i]) port_differences[i] = 0;

  // Print the first differences, and the first of every port.
  function automatic void differ(input int port, input bit bus_edge, input bit rising,
                                 input logic [MBUS_W-1:0] old_value, input logic [MBUS_W-1:0] new_value);
    string clock;
    string edge_name;
    differences++;
    port_differences[port]++;
    if (bus_edge) clock = $sformatf("bus cycle %0d", bus_cycles);
    else clock = $sformatf("core cycle %0d", cycle);
    if (rising) edge_name = "rising";
    else edge_name = "falling";
    if (differences <= MAX_PRINTED || port_differences[port] == 1)
      $display("DIFF %0.3f ns, %s at the %s edge, %s: release 1.3 %0h, present %0h", now_ns(), clock, edge_name,
               PORT_NAMES[port], old_value, new_value);
    if (differences == MAX_PRINTED) $display("DIFF further differences are counted, the first of each port printed");
  endfunction

  // Only the low half of ID's value may differ, in its revision field, and
  // only while a response that starts at ID is on the link.
  function automatic bit revision_only(input logic [31:0] old_word, input logic [31:0] new_word);
    return id_window && old_word[31:16] == {4'(TYPE_LOW), 12'h000} && old_word[15:8] == REVISION_OLD
        && new_word[15:8] == REVISION_NEW && new_word[31:16] == old_word[31:16] && new_word[7:0] == old_word[7:0];
  endfunction

  function automatic void compare_core(input bit rising);
    if (cfg_ready_old !== cfg_ready_new)
      differ(PORT_CFG_READY, 1'b0, rising, MBUS_W'(cfg_ready_old), MBUS_W'(cfg_ready_new));
    if (sts_valid_old !== sts_valid_new)
      differ(PORT_STS_VALID, 1'b0, rising, MBUS_W'(sts_valid_old), MBUS_W'(sts_valid_new));
    if (sts_data_old !== sts_data_new) begin
      if (!revision_only(sts_data_old, sts_data_new))
        differ(PORT_STS_DATA, 1'b0, rising, MBUS_W'(sts_data_old), MBUS_W'(sts_data_new));
      else if (rising && sts_valid_old === 1'b1 && sts_ready === 1'b1)
        revision_words++;
    end
    if (soft_valid_old !== soft_valid_new)
      differ(PORT_SOFT_VALID, 1'b0, rising, MBUS_W'(soft_valid_old), MBUS_W'(soft_valid_new));
    if (soft_data_old !== soft_data_new)
      differ(PORT_SOFT_DATA, 1'b0, rising, MBUS_W'(soft_data_old), MBUS_W'(soft_data_new));
    if (scan_out_old !== scan_out_new)
      differ(PORT_SCAN_OUT, 1'b0, rising, MBUS_W'(scan_out_old), MBUS_W'(scan_out_new));
  endfunction

  function automatic void compare_bus(input bit rising);
    if (mbus_out_old !== mbus_out_new)
      differ(PORT_MBUS_OUT, 1'b1, rising, mbus_out_old, mbus_out_new);
    if (scan_out_old !== scan_out_new)
      differ(PORT_SCAN_OUT, 1'b1, rising, MBUS_W'(scan_out_old), MBUS_W'(scan_out_new));
  endfunction

  // Words taken from the release 1.3 copy steer the stimulus. The present
  // copy sees the same inputs, and the comparison judges its outputs.
  word_queue_t taken_words;

  always @(posedge core_clk) begin
    compare_core(1'b1);
    core_cycles++;
    if (soft_valid_old === 1'b1) begin
      soft_words++;
      last_soft_cycle = cycle;
    end
    if (sts_valid_old === 1'b1 && sts_ready === 1'b1) begin
      status_words++;
      last_status_cycle = cycle;
      taken_words.push_back(sts_data_old);
    end
    if (cfg_valid === 1'b1 && cfg_ready_old === 1'b1) config_words++;
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) compare_core(1'b0);

  always @(posedge bus_clk) begin
    compare_bus(1'b1);
    bus_cycles++;
    if (mbus_out_old !== '0) begin
      bus_words++;
      last_bus_word = bus_cycles;
    end
  end

  always @(negedge bus_clk) compare_bus(1'b0);

  // core clock steps
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // configuration link
  task automatic send_word(input logic [31:0] word, input logic [31:0] flip);
    int waited;
    waited = 0;
    cfg_data = word;
    planted = flip;
    cfg_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (cfg_ready_old === 1'b1) break;
      if (++waited > 4000) abort_run($sformatf("configuration word %08h not taken in 4000 cycles", word));
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    planted = '0;
  endtask

  task automatic send_words(input word_queue_t words);
    foreach (words[i]) send_word(words[i], '0);
  endtask

  function automatic word_queue_t with_closing(input word_queue_t words);
    logic [31:0] check;
    word_queue_t packet;
    check = '0;
    foreach (words[i]) check ^= words[i];
    packet = words;
    packet.push_back(check);
    return packet;
  endfunction

  // Every CONTROL write keeps bits 6 and 7 at 0. A planted write sets bit 6
  // on the present copy only, in its data and its closing check word.
  int unsigned control_writes = 0;

  task automatic write_control(input logic [31:0] value, input bit plant);
    word_queue_t packet;
    logic [31:0] flip;
    if ((value & (CTRL_HOLD | CTRL_HOLD_ON_LOSS)) != 0)
      abort_run($sformatf("CONTROL write %08h with bit 6 or 7 set", value));
    flip = plant ? CTRL_HOLD : '0;
    packet = with_closing({make_header(OP_WRITE, 1, REG_CONTROL), value});
    send_word(packet[0], '0);
    send_word(packet[1], flip);
    send_word(packet[2], flip);
    control_writes++;
    if (plant) note($sformatf("CONTROL %08h written, with bit 6 set on the present copy only", value));
  endtask

  // status link
  task automatic next_status(output logic [31:0] word);
    int waited;
    waited = 0;
    while (taken_words.size() == 0) begin
      @(negedge core_clk);
      if (++waited > 4000) abort_run("no status word in 4000 cycles");
    end
    word = taken_words.pop_front();
  endtask

  task automatic collect_response(input int values, input logic [15:0] first_address, output word_queue_t data);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] last;
    data = {};
    for (int i = 0; i < values; i++) begin
      next_status(low);
      next_status(high);
      if (low[31:16] !== {4'(TYPE_LOW), 12'(i)} || high[31:16] !== {4'(TYPE_HIGH), 12'(i)})
        abort_run($sformatf("response value %0d: halves %08h %08h", i, low, high));
      data.push_back({high[15:0], low[15:0]});
    end
    next_status(last);
    if (last !== {4'(TYPE_END), 12'(values), first_address})
      abort_run($sformatf("end of response word %08h", last));
  endtask

  task automatic read_registers(input logic [7:0] address, input int count, output word_queue_t values);
    if (address == REG_ID) begin
      id_window = 1'b1;
      id_reads++;
    end
    send_words(with_closing({make_header(OP_READ, count, address)}));
    collect_response(count, 16'(address), values);
    id_window = 1'b0;
    if (address == REG_ID && values[0] !== ID_OLD)
      problem($sformatf("ID of the release 1.3 copy reads %08h, not %08h", values[0], ID_OLD));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    word_queue_t values;
    read_registers(address, 1, values);
    value = values[0];
  endtask

  task automatic read_memory(input int memory, input int first, input int words);
    word_queue_t values;
    int per_word;
    per_word = memory == MEM_SYMBOL || memory == MEM_SYMBOL + 1 ? 2 : 1;
    send_words(with_closing({make_header(OP_MEMORY, 1, 8'h00), memory_parameter(memory, first, words)}));
    collect_response(per_word * words, 16'(first), values);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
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

  // Wait until the status link has been quiet for a while, then drop what came.
  task automatic drain_status();
    int unsigned quiet_from;
    quiet_from = status_words;
    cycles(100);
    while (status_words != quiet_from) begin
      quiet_from = status_words;
      cycles(100);
    end
    taken_words.delete();
  endtask

  // resets
  int unsigned resets_bus = 0;

  function automatic void check_traffic(input string what);
    if (cycle - last_soft_cycle > TRAFFIC_CYCLES)
      problem($sformatf("%s not in traffic: last soft word at cycle %0d", what, last_soft_cycle));
    if (cycle - last_status_cycle > TRAFFIC_CYCLES)
      problem($sformatf("%s not in traffic: last status word at cycle %0d", what, last_status_cycle));
    if (bus_cycles - last_bus_word > 2)
      problem($sformatf("%s not in traffic: last bus word at bus cycle %0d", what, last_bus_word));
    note($sformatf("%s, last soft word at cycle %0d, last status word at cycle %0d", what, last_soft_cycle,
                   last_status_cycle));
  endfunction

  // Start a read of four registers and return once its response is flowing.
  bit read_done = 1'b0;

  task automatic read_in_flight(input logic [7:0] address);
    int unsigned first;
    first = status_words;
    read_done = 1'b0;
    fork
      begin
        word_queue_t values;
        read_registers(address, 4, values);
        read_done = 1'b1;
      end
    join_none
    while (status_words < first + 2) cycles(1);
  endtask

  task automatic finish_read();
    int waited;
    waited = 0;
    while (!read_done) begin
      cycles(1);
      if (++waited > 4000) abort_run("read in flight did not finish");
    end
  endtask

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
    @(posedge bus_clk);
    #0.3ns;
    bus_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3 * 1ns);
    core_rst_n = 1'b1;
    cycles(1);
    drain_status();
    note("out of reset");
  endtask

  // workload vectors, as the bench's workload run plays them
  bit workload_running = 1'b0;
  bit reader_done = 1'b0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) abort_run({"missing vector file ", path});
    $fclose(handle);
  endtask

  task automatic play_workload();
    string folder;
    logic [31:0] meta [8];
    logic [31:0] config_words [MAX_CONFIG];
    word_queue_t packet;
    int unsigned start;
    int samples;
    int soft_count;
    int limit;

    folder = "tests/cases/workload/";
    foreach (meta[i]) meta[i] = 'x;
    require_file({folder, "meta.hex"});
    require_file({folder, "adc_a.hex"});
    require_file({folder, "adc_b.hex"});
    require_file({folder, "config.hex"});
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    if ($isunknown({meta[0], meta[1], meta[2], meta[5]})) abort_run("meta.hex is short");
    samples = int'(meta[0]);
    soft_count = int'(meta[2]);
    if (samples < 1 || samples > MAX_SAMPLES || meta[1] < 1 || meta[1] > MAX_CONFIG || soft_count < 1)
      abort_run("meta.hex out of range");
    u_source_a.load({folder, "adc_a.hex"}, samples);
    u_source_b.load({folder, "adc_b.hex"}, samples);
    $readmemh({folder, "config.hex"}, config_words, 0, int'(meta[1]) - 1);
    note($sformatf("workload: %0d samples, %0d configuration words, %0d soft words", samples, meta[1], soft_count));

    power_up();

    // configure, give both copies release 1.3's steps, write CONTROL with bits 6 and 7 at 0, then start both ADCs
    for (int i = 0; i < int'(meta[1]); i++) packet.push_back(config_words[i]);
    send_words(packet);
    send_words(with_closing({make_header(OP_WRITE, 1, REG_SHIFT), SHIFT_OLD}));
    send_words(with_closing({make_header(OP_WRITE, 1, REG_SHIFT_FRACTION), 32'h0}));
    write_control(CTRL_LMS | CTRL_LOOP, plant_hold);
    ready_mode(READY_TOGGLE);
    start = soft_words;
    adc_release(1'b1, 1'b1);
    note("workload started");

    // read registers while the case plays, so status words meet soft words
    workload_running = 1'b1;
    reader_done = 1'b0;
    fork
      begin
        word_queue_t values;
        int round;
        round = 0;
        while (workload_running) begin
          case (round % 6)
            0: read_registers(REG_STATUS, 2, values);
            1: read_registers(REG_TAP + 8'(4 * (round % 5)), 4, values);
            2: read_registers(REG_LOOP_STATE, 1, values);
            3: read_registers(REG_ID, 1, values);
            4: read_registers(REG_EVENTS, 1, values);
            default: read_registers(REG_CONTROL, 1, values);
          endcase
          round++;
        end
        reader_done = 1'b1;
      end
    join_none

    // flip one sample of carrier A on the present copy, between two data changes
    if (plant_sample)
      fork
        begin
          while (soft_words - start < PLANTED_SAMPLE_WORD) cycles(1);
          @(posedge adc_a_clk);
          #(ADC_HALF_NS * 0.6 * 1ns);
          planted_sample = 16'h0100;
          @(negedge adc_a_clk);
          #(ADC_HALF_NS * 0.6 * 1ns);
          planted_sample = '0;
          note("bit 8 of one ADC A sample flipped on the present copy");
        end
      join_none

    limit = samples + 4000;
    while (soft_words - start < soft_count) begin
      cycles(1);
      if (--limit == 0) abort_run($sformatf("only %0d of %0d soft words arrived", soft_words - start, soft_count));
    end
    workload_running = 1'b0;
    while (!reader_done) cycles(1);
    note($sformatf("workload done, %0d soft words", soft_words - start));
  endtask

  task automatic random_traffic();
    u_source_a.use_random(32'hA000_1300);
    u_source_b.use_random(32'hB000_1300);
    cycles(200);
    note("ADC samples random from here on");
  endtask

  task automatic reset_bus_in_traffic();
    ready_mode(READY_TOGGLE);
    for (int pulse = 0; pulse < 3; pulse++) begin
      read_in_flight(REG_GAIN_A);
      check_traffic($sformatf("bus reset %0d", pulse));
      @(posedge bus_clk);
      #((0.2 + 0.4 * pulse) * 1ns);
      bus_rst_n = 1'b0;
      resets_bus++;
      repeat (3 + 5 * pulse) @(posedge bus_clk);
      #((0.2 + 0.4 * pulse) * 1ns);
      bus_rst_n = 1'b1;
      finish_read();
      repeat (20) @(posedge bus_clk);
    end

    // a pulse shorter than a cycle
    read_in_flight(REG_GAIN_A);
    check_traffic("bus reset pulse shorter than a cycle");
    @(posedge bus_clk);
    #0.3ns;
    bus_rst_n = 1'b0;
    resets_bus++;
    #0.2ns;
    bus_rst_n = 1'b1;
    finish_read();
    repeat (20) @(posedge bus_clk);
    @(negedge core_clk);
  endtask

  // every address in blocks of four, then ID and CONTROL on their own
  task automatic read_all_registers();
    word_queue_t values;
    logic [31:0] value;

    write_control(CTRL_LMS | CTRL_LOOP, 1'b0);
    ready_mode(READY_TOGGLE);
    for (int address = 0; address < 256; address += 4) read_registers(8'(address), 4, values);
    note("256 register addresses read");

    // unlisted bits set, 6 and 7 clear, with clear counters
    write_control(32'hFFFF_FF00 | CTRL_LMS | CTRL_LOOP | CTRL_CLEAR, 1'b0);
    read_register(REG_CONTROL, value);
    read_register(REG_EVENTS, value);
    ready_mode(READY_ALWAYS);
    read_register(REG_ID, value);
    read_registers(REG_ID, 2, values);
    note("ID, CONTROL and EVENTS read");
  endtask

  // symbol capture with a read-back during it, then a read of an unlisted memory
  task automatic captures_and_memories();
    ready_mode(READY_TOGGLE);
    write_control(CTRL_LMS | CTRL_LOOP | CTRL_CAPTURE, 1'b0);
    read_memory(MEM_SYMBOL, 0, 64);
    wait_status(32'h10, 32'h0, 4000);
    read_memory(MEM_SYMBOL, 192, 64);
    read_memory(MEM_SYMBOL + 1, 0, 32);
    read_memory(12, 0, 4);
    note("symbol capture and an unlisted memory read back");
    cycles(200);
  endtask

  // watchdog
  initial begin
    real limit;
    limit = 300000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    while (running) begin
      #10ns;
      if (now_ns() > limit) abort_run($sformatf("watchdog at %0.1f ns", limit));
    end
  end

  // Give each step a process of its own, since the simulator inlines every
  // task into the process that calls it.
  int step = 0;

  `define COMPARE_STEP(NUMBER, CALL) \
    initial begin \
      wait (step == NUMBER); \
      CALL; \
      step = NUMBER + 1; \
    end

  // The run ends before the first carrier restart, since the shift phases of
  // the present copy run on through a restart where release 1.3's start again.
  `COMPARE_STEP(1, play_workload())
  `COMPARE_STEP(2, random_traffic())
  `COMPARE_STEP(3, reset_bus_in_traffic())
  `COMPARE_STEP(4, read_all_registers())
  `COMPARE_STEP(5, captures_and_memories())

  `undef COMPARE_STEP

  function automatic void print_count(input string name, input int unsigned value);
    $display("COUNT %s %0d", name, value);
  endfunction

  function automatic void require(input bit condition, input string what);
    if (!condition) problem(what);
  endfunction

  initial begin
    plant_hold = $test$plusargs("plant_hold");
    plant_bus = $test$plusargs("plant_bus");
    plant_sample = $test$plusargs("plant_sample");
    void'($value$plusargs("period_ns=%f", core_period));
    note($sformatf("core_clk period %0.3f ns", core_period));
    if (plant_hold) note("CONTROL bit 6 planted on the present copy in the write before the workload");
    if (plant_bus) note($sformatf("bit 100 of bus word %0d planted on the present copy", PLANTED_BUS_WORD));
    if (plant_sample)
      note($sformatf("bit 8 of an ADC A sample planted on the present copy after soft word %0d", PLANTED_SAMPLE_WORD));
    step = 1;
    wait (step == 6);

    // Stop every clock, so that the simulation ends on its own.
    running = 1'b0;
    #5ns;
    require(status_words >= MIN_STATUS_WORDS, "too few status words compared");
    require(config_words >= MIN_CONFIG_WORDS, "too few configuration words compared");
    require(bus_words >= MIN_BUS_WORDS, "too few bus words compared");
    require(id_reads > 0 && revision_words == id_reads, "not every ID read showed the revision 1 against 4");
    require(control_writes > 0, "no CONTROL write with bits 6 and 7 at 0");
    require(resets_bus > 0, "no bus reset");
    print_count("core_cycles", core_cycles);
    print_count("bus_cycles", bus_cycles);
    print_count("soft_words", soft_words);
    print_count("status_words", status_words);
    print_count("config_words", config_words);
    print_count("bus_words", bus_words);
    print_count("id_reads", id_reads);
    print_count("revision_words", revision_words);
    print_count("control_writes", control_writes);
    print_count("resets_bus", resets_bus);
    print_count("differences", differences);
    foreach (port_differences[i]) $display("DIFFERENCES %s %0d", PORT_NAMES[i], port_differences[i]);
    print_count("errors", problems);

    if (differences == 0 && problems == 0) $display("COMPARE PASS");
    else $display("COMPARE FAIL %0d differences, %0d errors", differences, problems);
    $fflush();
  end

endmodule
