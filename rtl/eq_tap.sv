// Equalizer tap

module eq_tap
  import demod_pkg::*;
#(
  parameter bit CENTRE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        tap_write,
  input  logic                        reload,
  input  logic signed [CARRIER_W-1:0] sample_re,
  input  logic signed [CARRIER_W-1:0] sample_im,
  input  logic signed [CARRIER_W-1:0] paired_re,
  input  logic signed [CARRIER_W-1:0] paired_im,
  input  logic signed [1:0]           error_re,
  input  logic signed [1:0]           error_im,
  input  logic [2:0]                  mu,
  output logic signed [22:0]          product_re,
  output logic signed [22:0]          product_im,
  output logic signed [TAP_W-1:0]     word_re,
  output logic signed [TAP_W-1:0]     word_im
);

  localparam logic signed [TAP_W-1:0] START_RE = CENTRE ? TAP_W'(16384) : '0;
  localparam int HALF_W = CARRIER_W / 2;
  localparam int PART_W = 12 + HALF_W;

  // gate the tap word clock
  logic word_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (tap_write),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  // Multiply by the signed upper and unsigned lower half of the sample,
  // because a full product did not meet timing behind the heavily loaded
  // tap word. The second stage adds the halves.
  logic signed [11:0]          coeff_re;
  logic signed [11:0]          coeff_im;
  logic signed [HALF_W:0]      low_re;
  logic signed [HALF_W:0]      low_im;
  logic signed [HALF_W-1:0]    high_re;
  logic signed [HALF_W-1:0]    high_im;
  logic signed [PART_W-1:0]    real_real_high;
  logic signed [PART_W-1:0]    real_real_low;
  logic signed [PART_W-1:0]    imag_imag_high;
  logic signed [PART_W-1:0]    imag_imag_low;
  logic signed [PART_W-1:0]    real_imag_high;
  logic signed [PART_W-1:0]    real_imag_low;
  logic signed [PART_W-1:0]    imag_real_high;
  logic signed [PART_W-1:0]    imag_real_low;

  assign coeff_re = word_re[TAP_W-1:4];
  assign coeff_im = word_im[TAP_W-1:4];
  assign low_re = {1'b0, sample_re[HALF_W-1:0]};
  assign low_im = {1'b0, sample_im[HALF_W-1:0]};
  assign high_re = sample_re[CARRIER_W-1:HALF_W];
  assign high_im = sample_im[CARRIER_W-1:HALF_W];

  always_ff @(posedge clk) begin
    real_real_high <= coeff_re * high_re;
    real_real_low <= coeff_re * low_re;
    imag_imag_high <= coeff_im * high_im;
    imag_imag_low <= coeff_im * low_im;
    real_imag_high <= coeff_re * high_im;
    real_imag_low <= coeff_re * low_im;
    imag_real_high <= coeff_im * high_re;
    imag_real_low <= coeff_im * low_re;
  end

  // add the halves
  logic signed [22:0] high_sum_re;
  logic signed [22:0] high_sum_im;

  assign high_sum_re = (23'(real_real_high) - 23'(imag_imag_high)) <<< HALF_W;
  assign high_sum_im = (23'(real_imag_high) + 23'(imag_real_high)) <<< HALF_W;

  always_ff @(posedge clk) begin
    product_re <= high_sum_re + 23'(real_real_low) - 23'(imag_imag_low);
    product_im <= high_sum_im + 23'(real_imag_low) + 23'(imag_real_low);
  end

  // copy the broadcast error locally
  logic signed [1:0] local_re;
  logic signed [1:0] local_im;

  if (STAGES_BROADCAST > 1) begin : g_local
    logic signed [1:0] copy_re [STAGES_BROADCAST-1];
    logic signed [1:0] copy_im [STAGES_BROADCAST-1];

    always_ff @(posedge clk) begin
      copy_re[0] <= error_re;
      copy_im[0] <= error_im;
      for (int i = 1; i < STAGES_BROADCAST - 1; i++) begin
        copy_re[i] <= copy_re[i-1];
        copy_im[i] <= copy_im[i-1];
      end
    end

    assign local_re = copy_re[STAGES_BROADCAST-2];
    assign local_im = copy_im[STAGES_BROADCAST-2];
  end else begin : g_direct
    assign local_re = error_re;
    assign local_im = error_im;
  end

  // form u = -(e * conj(x))
  function automatic logic signed [11:0] term(
    input logic signed [CARRIER_W-1:0] value,
    input logic signed [1:0]           weight
  );
    case (weight)
      2'sd1:   term = 12'(value);
      -2'sd1:  term = -12'(value);
      default: term = '0;
    endcase
  endfunction

  logic signed [11:0] update_re;
  logic signed [11:0] update_im;
  logic signed [11:0] step_re;
  logic signed [11:0] step_im;

  assign update_re = term(paired_re, -local_re) + term(paired_im, -local_im);
  assign update_im = term(paired_re, -local_im) + term(paired_im, local_re);

  always_ff @(posedge clk) begin
    step_re <= update_re >>> mu;
    step_im <= update_im >>> mu;
  end

  // accumulate with saturation
  function automatic logic signed [TAP_W-1:0] accumulate(
    input logic signed [TAP_W-1:0] word,
    input logic signed [11:0]      step
  );
    logic signed [TAP_W:0] sum;
    sum = (TAP_W+1)'(word) + (TAP_W+1)'(step);
    if (sum[TAP_W] != sum[TAP_W-1]) begin
      accumulate = sum[TAP_W] ? {1'b1, {(TAP_W-1){1'b0}}} : {1'b0, {(TAP_W-1){1'b1}}};
    end else begin
      accumulate = sum[TAP_W-1:0];
    end
  endfunction

  // Load on every gated edge without an enable, because the gate opens only
  // for a reset, a reload or an enabled update.
  always_ff @(posedge word_clk) begin
    if (rst || reload) begin
      word_re <= START_RE;
      word_im <= '0;
    end else begin
      word_re <= accumulate(word_re, step_re);
      word_im <= accumulate(word_im, step_im);
    end
  end

endmodule
