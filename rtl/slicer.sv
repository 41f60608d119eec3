// 64-QAM slicer

module slicer
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic signed [SYMBOL_W-1:0] y_re,
  input  logic signed [SYMBOL_W-1:0] y_im,
  output logic signed [SYMBOL_W-1:0] symbol_re,
  output logic signed [SYMBOL_W-1:0] symbol_im,
  output logic signed [3:0]          decision_re,
  output logic signed [3:0]          decision_im,
  output logic signed [ERROR_W-1:0]  error_re,
  output logic signed [ERROR_W-1:0]  error_im
);

  // pick the nearest level
  function automatic logic signed [3:0] decide(input logic signed [SYMBOL_W-1:0] value);
    logic signed [3:0] band;
    band = 4'(value >>> 8);
    if (band >= 4'sd3) begin
      decide = 4'sd7;
    end else if (band <= -4'sd4) begin
      decide = -4'sd7;
    end else begin
      decide = {band[2:0], 1'b1};
    end
  endfunction

  // measure the error
  function automatic logic signed [ERROR_W-1:0] error_of(
    input logic signed [SYMBOL_W-1:0] value,
    input logic signed [3:0]          level
  );
    logic signed [SYMBOL_W:0] difference;
    difference = (SYMBOL_W+1)'(value) - ((SYMBOL_W+1)'(level) <<< 7);
    if (difference > (SYMBOL_W+1)'(2 ** (ERROR_W - 1) - 1)) begin
      error_of = {1'b0, {(ERROR_W-1){1'b1}}};
    end else if (difference < -(SYMBOL_W+1)'(2 ** (ERROR_W - 1))) begin
      error_of = {1'b1, {(ERROR_W-1){1'b0}}};
    end else begin
      error_of = difference[ERROR_W-1:0];
    end
  endfunction

  logic signed [3:0] level_re;
  logic signed [3:0] level_im;

  assign level_re = decide(y_re);
  assign level_im = decide(y_im);

  always_ff @(posedge clk) begin
    symbol_re <= y_re;
    symbol_im <= y_im;
    decision_re <= level_re;
    decision_im <= level_im;
    error_re <= error_of(y_re, level_re);
    error_im <= error_of(y_im, level_im);
  end

endmodule
