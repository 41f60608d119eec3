// Symbol path

module symbol_path
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       comp_valid,
  input  logic [1:0][CARRIER_W-1:0]  comp_i,
  input  logic [1:0][CARRIER_W-1:0]  comp_q,
  input  logic                       stream_ok,
  input  logic                       reload,
  input  logic                       lms_enable,
  input  logic                       loop_enable,
  input  logic [2:0]                 mu,
  input  logic [7:0]                 error_threshold,
  input  logic [3:0]                 kp,
  input  logic [3:0]                 ki,
  input  logic [4:0]                 tap_index,
  output logic [31:0]                tap_value,
  output logic [PHASE_W-1:0]         nco_phase,
  output logic [15:0]                integrator,
  output logic                       sym_valid,
  output logic [SYMBOL_W-1:0]        sym_i,
  output logic [SYMBOL_W-1:0]        sym_q,
  output logic [ERROR_W-1:0]         err_i,
  output logic [ERROR_W-1:0]         err_q,
  output logic                       soft_valid,
  output logic [31:0]                soft_data
);

  // locate the stages in the valid pipeline
  localparam int AT_SLICER = STAGES_TAP_MULTIPLY + STAGES_ADDER_TREE + STAGES_DEROTATE + STAGES_SLICE;
  localparam int AT_LOOP_FILTER = AT_SLICER + 1;
  localparam int AT_ACCUMULATE = LMS_DELAY + 1;
  localparam int PIPE_DEPTH = AT_ACCUMULATE + 1;

  // count consecutive valid pairs
  localparam int WINDOW = (EQ_TAPS + 1) / 2;
  localparam int RUN_W = $clog2(WINDOW);

  logic [RUN_W-1:0] run_length;
  logic             window_full;

  assign window_full = run_length == RUN_W'(WINDOW - 1);

  always_ff @(posedge clk) begin
    if (rst || !comp_valid) begin
      run_length <= '0;
    end else if (!window_full) begin
      run_length <= run_length + 1'b1;
    end
  end

  // carry symbol validity
  logic [PIPE_DEPTH-1:0] symbol_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= '0;
    end else begin
      symbol_valid <= {symbol_valid[PIPE_DEPTH-2:0], comp_valid & window_full};
    end
  end

  // Sample each enable in the cycle that writes the state it gates.
  logic tap_update;
  logic tap_write;
  logic loop_update;

  assign tap_update = symbol_valid[AT_ACCUMULATE] & lms_enable & stream_ok;
  assign tap_write = rst | reload | tap_update;
  assign loop_update = symbol_valid[AT_LOOP_FILTER] & loop_enable & stream_ok;

  // equalize
  logic signed [SYMBOL_W-1:0]     z_re;
  logic signed [SYMBOL_W-1:0]     z_im;
  logic signed [1:0]              quantized_re;
  logic signed [1:0]              quantized_im;
  logic [EQ_TAPS-1:0][TAP_W-1:0]  words_re;
  logic [EQ_TAPS-1:0][TAP_W-1:0]  words_im;

  equalizer u_equalizer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .even_re   (comp_i[0]),
    .even_im   (comp_q[0]),
    .odd_re    (comp_i[1]),
    .odd_im    (comp_q[1]),
    .tap_write (tap_write),
    .reload    (reload),
    .error_re  (quantized_re),
    .error_im  (quantized_im),
    .mu        (mu),
    .z_re      (z_re),
    .z_im      (z_im),
    .words_re  (words_re),
    .words_im  (words_im)
  );

  // derotate by the NCO phase
  logic signed [TRIG_W-1:0]   cosine;
  logic signed [TRIG_W-1:0]   sine;
  logic signed [SYMBOL_W-1:0] y_re;
  logic signed [SYMBOL_W-1:0] y_im;

  rotator #(
    .IN_W      (SYMBOL_W),
    .OUT_W     (SYMBOL_W),
    .CONJUGATE (1'b1)
  ) u_derotator (
    .clk    (clk),
    .in_re  (z_re),
    .in_im  (z_im),
    .cosine (cosine),
    .sine   (sine),
    .out_re (y_re),
    .out_im (y_im)
  );

  // slice
  logic signed [SYMBOL_W-1:0] symbol_re;
  logic signed [SYMBOL_W-1:0] symbol_im;
  logic signed [3:0]          decision_re;
  logic signed [3:0]          decision_im;
  logic signed [ERROR_W-1:0]  error_re;
  logic signed [ERROR_W-1:0]  error_im;

  slicer u_slicer (
    .clk         (clk),
    .y_re        (y_re),
    .y_im        (y_im),
    .symbol_re   (symbol_re),
    .symbol_im   (symbol_im),
    .decision_re (decision_re),
    .decision_im (decision_im),
    .error_re    (error_re),
    .error_im    (error_im)
  );

  assign sym_valid = symbol_valid[AT_SLICER];
  assign sym_i = symbol_re;
  assign sym_q = symbol_im;
  assign err_i = error_re;
  assign err_q = error_im;

  // demap to soft values
  soft_demapper u_soft_demapper (
    .clk          (clk),
    .rst          (rst),
    .symbol_valid (symbol_valid[AT_SLICER]),
    .stream_ok    (stream_ok),
    .symbol_re    (symbol_re),
    .symbol_im    (symbol_im),
    .soft_valid   (soft_valid),
    .soft_data    (soft_data)
  );

  // rotate back and quantize the error
  lms_error u_lms_error (
    .clk          (clk),
    .error_re     (error_re),
    .error_im     (error_im),
    .cosine       (cosine),
    .sine         (sine),
    .threshold    (error_threshold),
    .quantized_re (quantized_re),
    .quantized_im (quantized_im)
  );

  // track the carrier phase
  logic signed [15:0] phase_error;
  logic signed [15:0] frequency;

  phase_detector u_phase_detector (
    .clk         (clk),
    .symbol_re   (symbol_re),
    .symbol_im   (symbol_im),
    .decision_re (decision_re),
    .decision_im (decision_im),
    .phase_error (phase_error)
  );

  loop_filter u_loop_filter (
    .clk         (clk),
    .rst         (rst),
    .reload      (reload),
    .enable      (loop_update),
    .phase_error (phase_error),
    .kp          (kp),
    .ki          (ki),
    .frequency   (frequency),
    .integrator  (integrator)
  );

  nco u_nco (
    .clk       (clk),
    .rst       (rst),
    .frequency (frequency),
    .phase     (nco_phase),
    .cosine    (cosine),
    .sine      (sine)
  );

  // select a tap for read-back
  logic [31:0] selected_tap;

  always_comb begin
    selected_tap = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (tap_index == 5'(k)) begin
        selected_tap = {words_im[k], words_re[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_value <= selected_tap;
  end

endmodule
