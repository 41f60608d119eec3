// Configuration and status

module cfg_status
  import demod_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // configuration link
  input  logic                                cfg_valid,
  output logic                                cfg_ready,
  input  logic [31:0]                         cfg_data,

  // status link
  output logic                                sts_valid,
  input  logic                                sts_ready,
  output logic [31:0]                         sts_data,

  // configuration values
  output logic                                lms_enable,
  output logic                                loop_enable,
  output logic                                mark_calibrated,
  output logic                                cal_start,
  output logic                                capture_start,
  output logic [7:0]                          delay_a,
  output logic [7:0]                          delay_b,
  output logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_a,
  output logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_b,
  output logic [GAIN_W-1:0]                   gain_a_re,
  output logic [GAIN_W-1:0]                   gain_a_im,
  output logic [GAIN_W-1:0]                   gain_b_re,
  output logic [GAIN_W-1:0]                   gain_b_im,
  output logic [PHASE_W-1:0]                  shift_a,
  output logic [PHASE_W-1:0]                  shift_b,
  output logic [7:0]                          fraction_a,
  output logic [7:0]                          fraction_b,
  output logic [7:0]                          denominator,
  output logic                                fraction_written,
  output logic [2:0]                          mu,
  output logic [7:0]                          error_threshold,
  output logic [3:0]                          kp,
  output logic [3:0]                          ki,
  output logic [31:0]                         min_peak,
  output logic                                soft_hold,
  output logic                                setting_written,

  // calibrator refresh
  input  logic                                after_records,
  input  logic                                refresh,
  input  logic signed [3:0]                   refresh_lag,
  input  logic                                refresh_turn,

  // status sources
  input  logic                                link_valid_a,
  input  logic                                link_valid_b,
  input  logic                                restart_a,
  input  logic                                restart_b,
  input  logic                                calibrated,
  input  logic                                cal_busy,
  input  logic                                capture_busy,
  input  logic                                cal_aborted,
  input  logic                                cal_failed,
  input  logic [7:0]                          peak_lag,
  input  logic [31:0]                         peak_estimate,
  input  logic                                ignored_request,
  input  logic [PHASE_W-1:0]                  nco_phase,
  input  logic [15:0]                         integrator,
  input  logic                                soft_offered,

  // tap read-back
  output logic [4:0]                          tap_index,
  input  logic [31:0]                         tap_value,

  // capture memory read-back
  output logic                                rb_request,
  output logic [3:0]                          rb_memory,
  output logic [7:0]                          rb_address,
  input  logic                                rb_grant,
  input  logic                                rb_data_valid,
  input  logic [63:0]                         rb_data
);

  // parser to registers
  logic              commit;
  logic [5:0]        commit_block;
  logic [1:0]        commit_start;
  logic [1:0]        commit_last;
  logic [3:0][31:0]  commit_data;
  logic              clear_counters;
  logic              check_failed;
  logic [31:0]       discards;

  // parser to read-back
  logic              read_start;
  logic              read_memory;
  logic [7:0]        read_address;
  logic [1:0]        read_last;
  logic [3:0]        memory_select;
  logic [7:0]        memory_address;
  logic [7:0]        memory_last;

  // read-back to registers
  logic [8:0]        register_address;
  logic [31:0]       register_value;

  // towards the status link
  logic              value_push;
  logic [31:0]       value_data;
  logic [2:0]        value_space;
  logic              end_push;
  logic [7:0]        end_address;
  logic              response_done;
  logic              error_push;
  logic              error_closing;
  logic [15:0]       error_discards;

  cfg_parser u_parser (
    .clk             (clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .commit          (commit),
    .commit_block    (commit_block),
    .commit_start    (commit_start),
    .commit_last     (commit_last),
    .commit_data     (commit_data),
    .clear_counters  (clear_counters),
    .read_start      (read_start),
    .read_memory     (read_memory),
    .read_address    (read_address),
    .read_last       (read_last),
    .memory_select   (memory_select),
    .memory_address  (memory_address),
    .memory_last     (memory_last),
    .response_done   (response_done),
    .error_push      (error_push),
    .error_closing   (error_closing),
    .error_discards  (error_discards),
    .check_failed    (check_failed),
    .discards        (discards)
  );

  cfg_registers u_registers (
    .clk              (clk),
    .rst              (rst),
    .commit           (commit),
    .commit_block     (commit_block),
    .commit_start     (commit_start),
    .commit_last      (commit_last),
    .commit_data      (commit_data),
    .clear_counters   (clear_counters),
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
    .link_valid_a     (link_valid_a),
    .link_valid_b     (link_valid_b),
    .restart_a        (restart_a),
    .restart_b        (restart_b),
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
    .check_failed     (check_failed),
    .discards         (discards),
    .soft_offered     (soft_offered),
    .read_start       (read_start),
    .read_address     (register_address),
    .read_value       (register_value)
  );

  readback u_readback (
    .clk              (clk),
    .rst              (rst),
    .read_start       (read_start),
    .read_memory      (read_memory),
    .read_address     (read_address),
    .read_last        (read_last),
    .memory_select    (memory_select),
    .memory_address   (memory_address),
    .memory_last      (memory_last),
    .register_address (register_address),
    .register_value   (register_value),
    .tap_index        (tap_index),
    .tap_value        (tap_value),
    .rb_request       (rb_request),
    .rb_memory        (rb_memory),
    .rb_address       (rb_address),
    .rb_grant         (rb_grant),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data),
    .value_push       (value_push),
    .value_data       (value_data),
    .value_space      (value_space),
    .end_push         (end_push),
    .end_address      (end_address)
  );

  // transmitter words, taken by the output stage
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;

  status_tx u_status_tx (
    .clk            (clk),
    .rst            (rst),
    .sts_valid      (tx_valid),
    .sts_ready      (tx_ready),
    .sts_data       (tx_data),
    .value_push     (value_push),
    .value_data     (value_data),
    .value_space    (value_space),
    .end_push       (end_push),
    .end_address    (end_address),
    .error_push     (error_push),
    .error_closing  (error_closing),
    .error_discards (error_discards)
  );

  status_skid u_status_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tx_valid),
    .in_ready  (tx_ready),
    .in_data   (tx_data),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data)
  );

  // A response is over once the link has taken its end word.
  assign response_done = sts_valid & sts_ready & (sts_data[31:28] == 4'd4);

endmodule
