// Decision-directed phase detector

module phase_detector
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic signed [SYMBOL_W-1:0] symbol_re,
  input  logic signed [SYMBOL_W-1:0] symbol_im,
  input  logic signed [3:0]          decision_re,
  input  logic signed [3:0]          decision_im,
  output logic signed [15:0]         phase_error
);

  // cross the symbol with its decision
  logic signed [15:0] cross_im;
  logic signed [15:0] cross_re;

  assign cross_im = symbol_im * decision_re;
  assign cross_re = symbol_re * decision_im;

  always_ff @(posedge clk) begin
    phase_error <= cross_im - cross_re;
  end

endmodule
