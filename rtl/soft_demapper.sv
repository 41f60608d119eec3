// Soft demapper

module soft_demapper
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       symbol_valid,
  input  logic                       stream_ok,
  input  logic signed [SYMBOL_W-1:0] symbol_re,
  input  logic signed [SYMBOL_W-1:0] symbol_im,
  output logic                       soft_valid,
  output logic [31:0]                soft_data
);

  // saturate to a narrower signed width
  function automatic logic signed [5:0] clamp6(input logic signed [SYMBOL_W:0] value);
    if (value > 13'sd31) begin
      clamp6 = 6'sd31;
    end else if (value < -13'sd32) begin
      clamp6 = -6'sd32;
    end else begin
      clamp6 = value[5:0];
    end
  endfunction

  function automatic logic signed [4:0] clamp5(input logic signed [SYMBOL_W:0] value);
    if (value > 13'sd15) begin
      clamp5 = 5'sd15;
    end else if (value < -13'sd16) begin
      clamp5 = -5'sd16;
    end else begin
      clamp5 = value[4:0];
    end
  endfunction

  // pack L2, L1 and L0 of one component
  function automatic logic [15:0] soft_values(input logic signed [SYMBOL_W-1:0] value);
    logic signed [SYMBOL_W:0] wide;
    logic signed [SYMBOL_W:0] magnitude;
    logic signed [SYMBOL_W:0] inner;
    logic signed [SYMBOL_W:0] outer;
    wide = (SYMBOL_W+1)'(value);
    magnitude = wide < 0 ? -wide : wide;
    inner = 13'sd512 - magnitude;
    outer = 13'sd256 - (inner < 0 ? -inner : inner);
    soft_values = {clamp5(outer >>> 5), clamp5(inner >>> 5), clamp6(wide >>> 5)};
  endfunction

  always_ff @(posedge clk) begin
    soft_data <= {soft_values(symbol_im), soft_values(symbol_re)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= symbol_valid & stream_ok;
    end
  end

endmodule
