// Complex rotator

module rotator
  import demod_pkg::*;
#(
  parameter int IN_W = SYMBOL_W,
  parameter int OUT_W = SYMBOL_W,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                     clk,
  input  logic signed [IN_W-1:0]   in_re,
  input  logic signed [IN_W-1:0]   in_im,
  input  logic signed [TRIG_W-1:0] cosine,
  input  logic signed [TRIG_W-1:0] sine,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  localparam int PRODUCT_W = IN_W + TRIG_W;

  // form the four products
  logic signed [PRODUCT_W-1:0] real_cos;
  logic signed [PRODUCT_W-1:0] imag_sin;
  logic signed [PRODUCT_W-1:0] imag_cos;
  logic signed [PRODUCT_W-1:0] real_sin;

  always_ff @(posedge clk) begin
    real_cos <= in_re * cosine;
    imag_sin <= in_im * sine;
    imag_cos <= in_im * cosine;
    real_sin <= in_re * sine;
  end

  // combine, scale and saturate
  function automatic logic signed [OUT_W-1:0] scaled(
    input logic signed [PRODUCT_W:0] value
  );
    logic signed [PRODUCT_W:0] shifted;
    shifted = value >>> (TRIG_W - 1);
    if (shifted > (PRODUCT_W+1)'(2 ** (OUT_W - 1) - 1)) begin
      scaled = {1'b0, {(OUT_W-1){1'b1}}};
    end else if (shifted < -(PRODUCT_W+1)'(2 ** (OUT_W - 1))) begin
      scaled = {1'b1, {(OUT_W-1){1'b0}}};
    end else begin
      scaled = shifted[OUT_W-1:0];
    end
  endfunction

  logic signed [PRODUCT_W:0] sum_re;
  logic signed [PRODUCT_W:0] sum_im;

  if (CONJUGATE) begin : g_conjugate
    assign sum_re = (PRODUCT_W+1)'(real_cos) + (PRODUCT_W+1)'(imag_sin);
    assign sum_im = (PRODUCT_W+1)'(imag_cos) - (PRODUCT_W+1)'(real_sin);
  end else begin : g_direct
    assign sum_re = (PRODUCT_W+1)'(real_cos) - (PRODUCT_W+1)'(imag_sin);
    assign sum_im = (PRODUCT_W+1)'(real_sin) + (PRODUCT_W+1)'(imag_cos);
  end

  always_ff @(posedge clk) begin
    out_re <= scaled(sum_re);
    out_im <= scaled(sum_im);
  end

endmodule
