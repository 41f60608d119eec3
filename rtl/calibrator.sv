// Calibrator and capture memories

module calibrator
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // calibration stream from the stitcher
  input  logic                 cal_valid,
  input  logic [31:0]          cal_a_pair,
  input  logic [31:0]          cal_b_pair,
  input  logic [15:0]          cal_a_delayed,
  input  logic [15:0]          cal_b_delayed,

  // symbols and errors from the slicer
  input  logic                 sym_valid,
  input  logic [SYMBOL_W-1:0]  sym_i,
  input  logic [SYMBOL_W-1:0]  sym_q,
  input  logic [ERROR_W-1:0]   err_i,
  input  logic [ERROR_W-1:0]   err_q,

  // carrier state
  input  logic                 both_valid,
  input  logic                 link_restart,

  // requests and settings
  input  logic                 cal_start,
  input  logic                 capture_start,
  input  logic                 mark_calibrated,
  input  logic                 setting_written,
  input  logic [31:0]          min_peak,
  input  logic [PHASE_W-1:0]   shift_a,
  input  logic [PHASE_W-1:0]   shift_b,

  // stitch refresh
  output logic                 after_records,
  output logic                 refresh,
  output logic signed [3:0]    refresh_lag,
  output logic                 refresh_turn,

  // status
  output logic                 calibrated,
  output logic                 cal_busy,
  output logic                 capture_busy,
  output logic                 cal_aborted,
  output logic                 cal_failed,
  output logic [7:0]           peak_lag,
  output logic [31:0]          peak_estimate,
  output logic                 ignored_request,

  // read-back
  input  logic                 rb_request,
  input  logic [3:0]           rb_memory,
  input  logic [7:0]           rb_address,
  output logic                 rb_grant,
  output logic                 rb_data_valid,
  output logic [63:0]          rb_data
);

  // run control
  logic              record_start;
  logic              recording;
  logic              capture_gap;
  logic              sample_done;
  logic              correlate_start;
  logic              correlate_done;
  logic              correlate_success;
  logic signed [3:0] correlate_lag;
  logic [31:0]       correlate_estimate;
  logic signed [3:0] correlate_applied_lag;
  logic              correlate_turn_positive;
  logic              abort;
  logic              cal_ignored;
  logic              capture_ignored;

  cal_control u_cal_control (
    .clk                     (clk),
    .rst                     (rst),
    .both_valid              (both_valid),
    .link_restart            (link_restart),
    .cal_valid               (cal_valid),
    .cal_start               (cal_start),
    .mark_calibrated         (mark_calibrated),
    .setting_written         (setting_written),
    .record_start            (record_start),
    .recording               (recording),
    .capture_gap             (capture_gap),
    .capture_done            (sample_done),
    .correlate_start         (correlate_start),
    .correlate_done          (correlate_done),
    .correlate_success       (correlate_success),
    .correlate_lag           (correlate_lag),
    .correlate_estimate      (correlate_estimate),
    .abort                   (abort),
    .after_records           (after_records),
    .refresh                 (refresh),
    .calibrated              (calibrated),
    .cal_busy                (cal_busy),
    .cal_aborted             (cal_aborted),
    .cal_failed              (cal_failed),
    .peak_lag                (peak_lag),
    .peak_estimate           (peak_estimate),
    .ignored                 (cal_ignored)
  );

  // the refresh moves D_B by the lag and turns G_B by the sign that the
  // correlator holds until its next run
  assign refresh_lag = correlate_applied_lag;
  assign refresh_turn = correlate_turn_positive;

  // read-back routing
  logic        sample_rb_read;
  logic        sample_rb_free;
  logic        sample_rb_valid;
  logic [31:0] sample_rb_word;
  logic        symbol_rb_read;
  logic        symbol_rb_free;
  logic        symbol_rb_valid;
  logic [63:0] symbol_rb_word;
  logic        sample_memory;
  logic        symbol_memory;
  logic        target_free;

  assign sample_memory = ~rb_memory[3];
  assign symbol_memory = rb_memory[3:1] == 3'b100;

  // grant a memory number above 9 at once, so that it reads as zero
  always_comb begin
    if (sample_memory) begin
      target_free = sample_rb_free;
    end else if (symbol_memory) begin
      target_free = symbol_rb_free;
    end else begin
      target_free = 1'b1;
    end
  end

  assign rb_grant = rb_request & target_free;
  assign sample_rb_read = rb_grant & sample_memory;
  assign symbol_rb_read = rb_grant & symbol_memory;

  // sample capture and correlator
  logic        a_read;
  logic [9:0]  a_address;
  logic        b_read;
  logic [9:0]  b_address;
  logic        a_valid;
  logic [31:0] a_word;
  logic        b_valid;
  logic [31:0] b_word;

  sample_capture u_sample_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cal_valid     (cal_valid),
    .cal_a_pair    (cal_a_pair),
    .cal_b_pair    (cal_b_pair),
    .cal_a_delayed (cal_a_delayed),
    .cal_b_delayed (cal_b_delayed),
    .start         (record_start),
    .abort         (abort),
    .recording     (recording),
    .gap           (capture_gap),
    .done          (sample_done),
    .a_read        (a_read),
    .a_address     (a_address),
    .b_read        (b_read),
    .b_address     (b_address),
    .a_valid       (a_valid),
    .a_word        (a_word),
    .b_valid       (b_valid),
    .b_word        (b_word),
    .rb_memory     (rb_memory[2:0]),
    .rb_address    (rb_address),
    .rb_read       (sample_rb_read),
    .rb_free       (sample_rb_free),
    .rb_valid      (sample_rb_valid),
    .rb_word       (sample_rb_word)
  );

  correlator u_correlator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (correlate_start),
    .abort         (abort),
    .recording     (recording),
    .min_peak      (min_peak),
    .shift_a       (shift_a),
    .shift_b       (shift_b),
    .a_read        (a_read),
    .a_address     (a_address),
    .b_read        (b_read),
    .b_address     (b_address),
    .a_valid       (a_valid),
    .a_word        (a_word),
    .b_valid       (b_valid),
    .b_word        (b_word),
    .done          (correlate_done),
    .success       (correlate_success),
    .peak_lag      (correlate_lag),
    .peak_estimate (correlate_estimate),
    .applied_lag   (correlate_applied_lag),
    .turn_positive (correlate_turn_positive)
  );

  // symbol capture
  symbol_capture u_symbol_capture (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .err_i      (err_i),
    .err_q      (err_q),
    .start      (capture_start),
    .busy       (capture_busy),
    .ignored    (capture_ignored),
    .rb_memory  (rb_memory[0]),
    .rb_address (rb_address),
    .rb_read    (symbol_rb_read),
    .rb_free    (symbol_rb_free),
    .rb_valid   (symbol_rb_valid),
    .rb_word    (symbol_rb_word)
  );

  assign ignored_request = cal_ignored | capture_ignored;

  // return the word four cycles after its grant
  logic [2:0] empty_read_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_read_delay <= '0;
      rb_data_valid <= 1'b0;
    end else begin
      empty_read_delay <= {empty_read_delay[1:0], rb_grant & ~sample_memory & ~symbol_memory};
      rb_data_valid <= sample_rb_valid | symbol_rb_valid | empty_read_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_rb_valid) begin
      rb_data <= {32'd0, sample_rb_word};
    end else if (symbol_rb_valid) begin
      rb_data <= symbol_rb_word;
    end else if (empty_read_delay[2]) begin
      rb_data <= 64'd0;
    end
  end

endmodule
