// Joint wideband demodulator

module demod
  import demod_pkg::*;
(
  // ADC A, west upper half
  input  logic                adc_a_clk,
  input  logic                adc_a_rst_n,
  input  logic [15:0]         adc_a_data,

  // ADC B, west lower half
  input  logic                adc_b_clk,
  input  logic                adc_b_rst_n,
  input  logic [15:0]         adc_b_data,

  // core clock and reset, east
  input  logic                core_clk,
  input  logic                core_rst_n,

  // configuration link
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [31:0]         cfg_data,

  // status link
  output logic                sts_valid,
  input  logic                sts_ready,
  output logic [31:0]         sts_data,

  // soft bits
  output logic                soft_valid,
  output logic [31:0]         soft_data,

  // packet-buffer memory bus, north to south
  input  logic                bus_clk,
  input  logic                bus_rst_n,
  input  logic [MBUS_W-1:0]   mbus_in,
  output logic [MBUS_W-1:0]   mbus_out,

  // test
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // clock roots
  logic core_clock;
  logic adc_a_clock;
  logic adc_b_clock;
  logic bus_clock;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_adc_a_clock_mux (
    .clk_func  (adc_a_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_a_clock)
  );

  clock_mux u_adc_b_clock_mux (
    .clk_func  (adc_b_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_b_clock)
  );

  clock_mux u_bus_clock_mux (
    .clk_func  (bus_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clock)
  );

  // domain resets
  logic core_rst;
  logic adc_a_rst;
  logic adc_b_rst;
  logic bus_rst;

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_adc_a_reset (
    .clk       (adc_a_clock),
    .rst_n     (adc_a_rst_n),
    .test_mode (test_mode),
    .rst       (adc_a_rst)
  );

  reset_sync u_adc_b_reset (
    .clk       (adc_b_clock),
    .rst_n     (adc_b_rst_n),
    .test_mode (test_mode),
    .rst       (adc_b_rst)
  );

  reset_sync u_bus_reset (
    .clk       (bus_clock),
    .rst_n     (bus_rst_n),
    .test_mode (test_mode),
    .rst       (bus_rst)
  );

  // capture A and B
  logic                        a_valid;
  logic signed [SAMPLE_W-1:0]  a_i;
  logic signed [SAMPLE_W-1:0]  a_q;
  logic                        a_link_valid;
  logic                        a_restart;
  logic                        b_valid;
  logic signed [SAMPLE_W-1:0]  b_i;
  logic signed [SAMPLE_W-1:0]  b_q;
  logic                        b_link_valid;
  logic                        b_restart;

  adc_capture u_capture_a (
    .adc_clk    (adc_a_clock),
    .adc_rst    (adc_a_rst),
    .adc_data   (adc_a_data),
    .core_clk   (core_clock),
    .core_rst   (core_rst),
    .smp_valid  (a_valid),
    .smp_i      (a_i),
    .smp_q      (a_q),
    .link_valid (a_link_valid),
    .restart    (a_restart)
  );

  adc_capture u_capture_b (
    .adc_clk    (adc_b_clock),
    .adc_rst    (adc_b_rst),
    .adc_data   (adc_b_data),
    .core_clk   (core_clock),
    .core_rst   (core_rst),
    .smp_valid  (b_valid),
    .smp_i      (b_i),
    .smp_q      (b_q),
    .link_valid (b_link_valid),
    .restart    (b_restart)
  );

  // configuration values
  logic                                      lms_enable;
  logic                                      loop_enable;
  logic                                      mark_calibrated;
  logic                                      cal_start;
  logic                                      capture_start;
  logic [7:0]                                delay_a;
  logic [7:0]                                delay_b;
  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]        shape_a;
  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]        shape_b;
  logic [GAIN_W-1:0]                         gain_a_re;
  logic [GAIN_W-1:0]                         gain_a_im;
  logic [GAIN_W-1:0]                         gain_b_re;
  logic [GAIN_W-1:0]                         gain_b_im;
  logic [PHASE_W-1:0]                        shift_a;
  logic [PHASE_W-1:0]                        shift_b;
  logic [7:0]                                fraction_a;
  logic [7:0]                                fraction_b;
  logic [7:0]                                denominator;
  logic                                      fraction_written;
  logic [2:0]                                mu;
  logic [7:0]                                error_threshold;
  logic [3:0]                                kp;
  logic [3:0]                                ki;
  logic [31:0]                               min_peak;
  logic                                      soft_hold;
  logic                                      setting_written;

  // stitcher
  logic                                      comp_valid;
  logic [1:0][CARRIER_W-1:0]                 comp_i;
  logic [1:0][CARRIER_W-1:0]                 comp_q;
  logic                                      cal_valid;
  logic [4*SAMPLE_W-1:0]                     cal_a_pair;
  logic [4*SAMPLE_W-1:0]                     cal_b_pair;
  logic [2*SAMPLE_W-1:0]                     cal_a_delayed;
  logic [2*SAMPLE_W-1:0]                     cal_b_delayed;

  stitcher u_stitcher (
    .clk              (core_clock),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .a_valid          (a_valid),
    .a_i              (a_i),
    .a_q              (a_q),
    .b_valid          (b_valid),
    .b_i              (b_i),
    .b_q              (b_q),
    .delay_a          (delay_a),
    .delay_b          (delay_b),
    .shape_a          (shape_a),
    .shape_b          (shape_b),
    .gain_a_re        (gain_a_re),
    .gain_a_im        (gain_a_im),
    .gain_b_re        (gain_b_re),
    .gain_b_im        (gain_b_im),
    .shift_a          (shift_a),
    .shift_b          (shift_b),
    .fraction_a       (fraction_a),
    .fraction_b       (fraction_b),
    .denominator      (denominator),
    .fraction_written (fraction_written),
    .comp_valid       (comp_valid),
    .comp_i           (comp_i),
    .comp_q           (comp_q),
    .cal_valid        (cal_valid),
    .cal_a_pair       (cal_a_pair),
    .cal_b_pair       (cal_b_pair),
    .cal_a_delayed    (cal_a_delayed),
    .cal_b_delayed    (cal_b_delayed)
  );

  // carrier states seen by the loops
  logic both_valid;
  logic both_valid_q;
  logic calibrated;
  logic stream_ok;
  logic reload;

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      both_valid <= 1'b0;
      both_valid_q <= 1'b0;
    end else begin
      both_valid <= a_link_valid & b_link_valid;
      both_valid_q <= both_valid;
    end
  end

  assign stream_ok = both_valid & calibrated;
  assign reload = both_valid & ~both_valid_q;

  // equalizer, carrier loop, slicer and demapper
  logic                          sym_valid;
  logic [SYMBOL_W-1:0]           sym_i;
  logic [SYMBOL_W-1:0]           sym_q;
  logic [ERROR_W-1:0]            err_i;
  logic [ERROR_W-1:0]            err_q;
  logic [4:0]                    tap_index;
  logic [31:0]                   tap_value;
  logic [PHASE_W-1:0]            nco_phase;
  logic [15:0]                   integrator;
  logic                          soft_valid_q;
  logic [31:0]                   soft_data_q;

  symbol_path u_symbol_path (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .comp_valid      (comp_valid),
    .comp_i          (comp_i),
    .comp_q          (comp_q),
    .stream_ok       (stream_ok),
    .reload          (reload),
    .lms_enable      (lms_enable),
    .loop_enable     (loop_enable),
    .mu              (mu),
    .error_threshold (error_threshold),
    .kp              (kp),
    .ki              (ki),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .nco_phase       (nco_phase),
    .integrator      (integrator),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .err_i           (err_i),
    .err_q           (err_q),
    .soft_valid      (soft_valid_q),
    .soft_data       (soft_data_q)
  );

  // calibrator and capture memories
  logic                 after_records;
  logic                 refresh;
  logic signed [3:0]    refresh_lag;
  logic                 refresh_turn;
  logic                 cal_busy;
  logic                 capture_busy;
  logic                 cal_aborted;
  logic                 cal_failed;
  logic [7:0]           peak_lag;
  logic [31:0]          peak_estimate;
  logic                 ignored_request;
  logic                 rb_request;
  logic [3:0]           rb_memory;
  logic [7:0]           rb_address;
  logic                 rb_grant;
  logic                 rb_data_valid;
  logic [63:0]          rb_data;

  calibrator u_calibrator (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cal_valid       (cal_valid),
    .cal_a_pair      (cal_a_pair),
    .cal_b_pair      (cal_b_pair),
    .cal_a_delayed   (cal_a_delayed),
    .cal_b_delayed   (cal_b_delayed),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .err_i           (err_i),
    .err_q           (err_q),
    .both_valid      (both_valid),
    .link_restart    (a_restart | b_restart),
    .cal_start       (cal_start),
    .capture_start   (capture_start),
    .mark_calibrated (mark_calibrated),
    .setting_written (setting_written),
    .min_peak        (min_peak),
    .shift_a         (shift_a),
    .shift_b         (shift_b),
    .after_records   (after_records),
    .refresh         (refresh),
    .refresh_lag     (refresh_lag),
    .refresh_turn    (refresh_turn),
    .calibrated      (calibrated),
    .cal_busy        (cal_busy),
    .capture_busy    (capture_busy),
    .cal_aborted     (cal_aborted),
    .cal_failed      (cal_failed),
    .peak_lag        (peak_lag),
    .peak_estimate   (peak_estimate),
    .ignored_request (ignored_request),
    .rb_request      (rb_request),
    .rb_memory       (rb_memory),
    .rb_address      (rb_address),
    .rb_grant        (rb_grant),
    .rb_data_valid   (rb_data_valid),
    .rb_data         (rb_data)
  );

  // configuration and status
  logic cfg_ready_q;
  logic sts_valid_q;

  cfg_status u_cfg_status (
    .clk              (core_clock),
    .rst              (core_rst),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready_q),
    .cfg_data         (cfg_data),
    .sts_valid        (sts_valid_q),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data),
    .lms_enable       (lms_enable),
    .loop_enable      (loop_enable),
    .mark_calibrated  (mark_calibrated),
    .cal_start        (cal_start),
    .capture_start    (capture_start),
    .delay_a          (delay_a),
    .delay_b          (delay_b),
    .shape_a          (shape_a),
    .shape_b          (shape_b),
    .gain_a_re        (gain_a_re),
    .gain_a_im        (gain_a_im),
    .gain_b_re        (gain_b_re),
    .gain_b_im        (gain_b_im),
    .shift_a          (shift_a),
    .shift_b          (shift_b),
    .fraction_a       (fraction_a),
    .fraction_b       (fraction_b),
    .denominator      (denominator),
    .fraction_written (fraction_written),
    .mu               (mu),
    .error_threshold  (error_threshold),
    .kp               (kp),
    .ki               (ki),
    .min_peak         (min_peak),
    .soft_hold        (soft_hold),
    .setting_written  (setting_written),
    .after_records    (after_records),
    .refresh          (refresh),
    .refresh_lag      (refresh_lag),
    .refresh_turn     (refresh_turn),
    .link_valid_a     (a_link_valid),
    .link_valid_b     (b_link_valid),
    .restart_a        (a_restart),
    .restart_b        (b_restart),
    .calibrated       (calibrated),
    .cal_busy         (cal_busy),
    .capture_busy     (capture_busy),
    .cal_aborted      (cal_aborted),
    .cal_failed       (cal_failed),
    .peak_lag         (peak_lag),
    .peak_estimate    (peak_estimate),
    .ignored_request  (ignored_request),
    .nco_phase        (nco_phase),
    .integrator       (integrator),
    .soft_offered     (soft_valid_q),
    .tap_index        (tap_index),
    .tap_value        (tap_value),
    .rb_request       (rb_request),
    .rb_memory        (rb_memory),
    .rb_address       (rb_address),
    .rb_grant         (rb_grant),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data)
  );

  // port gates, so that no transfer completes while the domain is in reset,
  // and no soft word is offered while the soft output is held (CONTROL bit 6)
  assign cfg_ready = cfg_ready_q & ~core_rst;
  assign sts_valid = sts_valid_q & ~core_rst;
  assign soft_valid = soft_valid_q & ~core_rst & ~soft_hold;
  assign soft_data = soft_data_q;

  // memory bus pipe
  mbus_pipe u_mbus_pipe (
    .clk (bus_clock),
    .rst (bus_rst),
    .d   (mbus_in),
    .q   (mbus_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
