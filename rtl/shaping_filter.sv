// Shaping filter

module shaping_filter
  import demod_pkg::*;
(
  input  logic                                clk,
  input  logic signed [SAMPLE_W-1:0]          in_i,
  input  logic signed [SAMPLE_W-1:0]          in_q,
  input  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape,
  output logic signed [CARRIER_W-1:0]         out_i,
  output logic signed [CARRIER_W-1:0]         out_q
);

  localparam int PRODUCT_W = SAMPLE_W + SHAPE_W;
  localparam int HALF_W = PRODUCT_W + 2;
  localparam int SUM_W = PRODUCT_W + 3;
  localparam int SHIFTED_W = SUM_W - 7;

  // register the coefficients
  logic signed [SHAPE_W-1:0] coefficient [SHAPE_TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < SHAPE_TAPS; j++) begin
      coefficient[j] <= shape[j];
    end
  end

  // tap line, newest sample in tap 0
  logic signed [SAMPLE_W-1:0] tap_i [SHAPE_TAPS];
  logic signed [SAMPLE_W-1:0] tap_q [SHAPE_TAPS];
  logic signed [SAMPLE_W-1:0] line_i [1:SHAPE_TAPS-1];
  logic signed [SAMPLE_W-1:0] line_q [1:SHAPE_TAPS-1];

  always_ff @(posedge clk) begin
    line_i[1] <= in_i;
    line_q[1] <= in_q;
    for (int j = 2; j < SHAPE_TAPS; j++) begin
      line_i[j] <= line_i[j-1];
      line_q[j] <= line_q[j-1];
    end
  end

  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int j = 1; j < SHAPE_TAPS; j++) begin
      tap_i[j] = line_i[j];
      tap_q[j] = line_q[j];
    end
  end

  // multiply
  logic signed [PRODUCT_W-1:0] product_i [SHAPE_TAPS];
  logic signed [PRODUCT_W-1:0] product_q [SHAPE_TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < SHAPE_TAPS; j++) begin
      product_i[j] <= PRODUCT_W'(tap_i[j]) * PRODUCT_W'(coefficient[j]);
      product_q[j] <= PRODUCT_W'(tap_q[j]) * PRODUCT_W'(coefficient[j]);
    end
  end

  // add taps 0 to 3 and 4 to 7
  logic signed [HALF_W-1:0] partial_i [2];
  logic signed [HALF_W-1:0] partial_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      partial_i[k] <= HALF_W'(product_i[4*k]) + HALF_W'(product_i[4*k+1]) + HALF_W'(product_i[4*k+2]) + HALF_W'(product_i[4*k+3]);
      partial_q[k] <= HALF_W'(product_q[4*k]) + HALF_W'(product_q[4*k+1]) + HALF_W'(product_q[4*k+2]) + HALF_W'(product_q[4*k+3]);
    end
  end

  // add the halves, scale by 1/128 and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = SUM_W'(partial_i[0]) + SUM_W'(partial_i[1]);
  assign sum_q = SUM_W'(partial_q[0]) + SUM_W'(partial_q[1]);

  function automatic logic signed [CARRIER_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value[SHIFTED_W-1:CARRIER_W-1] == {(SHIFTED_W-CARRIER_W+1){value[SHIFTED_W-1]}}) begin
      return value[CARRIER_W-1:0];
    end
    return {value[SHIFTED_W-1], {(CARRIER_W-1){~value[SHIFTED_W-1]}}};
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(sum_i[SUM_W-1:7]);
    out_q <= saturate(sum_q[SUM_W-1:7]);
  end

endmodule
