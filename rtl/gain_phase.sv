// Carrier gain and phase

module gain_phase
  import demod_pkg::*;
(
  input  logic                        clk,
  input  logic signed [CARRIER_W-1:0] in_i,
  input  logic signed [CARRIER_W-1:0] in_q,
  input  logic [GAIN_W-1:0]           gain_re,
  input  logic [GAIN_W-1:0]           gain_im,
  output logic signed [CARRIER_W-1:0] out_i,
  output logic signed [CARRIER_W-1:0] out_q
);

  localparam int PRODUCT_W = CARRIER_W + GAIN_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int SHIFTED_W = SUM_W - 10;

  // register the coefficient
  logic signed [GAIN_W-1:0] coefficient_re;
  logic signed [GAIN_W-1:0] coefficient_im;

  always_ff @(posedge clk) begin
    coefficient_re <= gain_re;
    coefficient_im <= gain_im;
  end

  // Split each coefficient at bit 6 and register the partial products, because a whole
  // 10 by 12 multiply in one stage missed 714 ps at the slow corner.
  localparam int SPLIT = 6;
  localparam int PARTIAL_W = CARRIER_W + SPLIT + 1;

  logic signed [SPLIT:0]         low_re;
  logic signed [SPLIT:0]         low_im;
  logic signed [GAIN_W-SPLIT-1:0] high_re;
  logic signed [GAIN_W-SPLIT-1:0] high_im;

  assign low_re = {1'b0, coefficient_re[SPLIT-1:0]};
  assign low_im = {1'b0, coefficient_im[SPLIT-1:0]};
  assign high_re = coefficient_re[GAIN_W-1:SPLIT];
  assign high_im = coefficient_im[GAIN_W-1:SPLIT];

  logic signed [PARTIAL_W-1:0] i_by_re_low;
  logic signed [PARTIAL_W-1:0] i_by_re_high;
  logic signed [PARTIAL_W-1:0] q_by_im_low;
  logic signed [PARTIAL_W-1:0] q_by_im_high;
  logic signed [PARTIAL_W-1:0] i_by_im_low;
  logic signed [PARTIAL_W-1:0] i_by_im_high;
  logic signed [PARTIAL_W-1:0] q_by_re_low;
  logic signed [PARTIAL_W-1:0] q_by_re_high;

  always_ff @(posedge clk) begin
    i_by_re_low <= PARTIAL_W'(in_i) * PARTIAL_W'(low_re);
    i_by_re_high <= PARTIAL_W'(in_i) * PARTIAL_W'(high_re);
    q_by_im_low <= PARTIAL_W'(in_q) * PARTIAL_W'(low_im);
    q_by_im_high <= PARTIAL_W'(in_q) * PARTIAL_W'(high_im);
    i_by_im_low <= PARTIAL_W'(in_i) * PARTIAL_W'(low_im);
    i_by_im_high <= PARTIAL_W'(in_i) * PARTIAL_W'(high_im);
    q_by_re_low <= PARTIAL_W'(in_q) * PARTIAL_W'(low_re);
    q_by_re_high <= PARTIAL_W'(in_q) * PARTIAL_W'(high_re);
  end

  // join the partial products
  logic signed [PRODUCT_W-1:0] i_by_re;
  logic signed [PRODUCT_W-1:0] q_by_im;
  logic signed [PRODUCT_W-1:0] i_by_im;
  logic signed [PRODUCT_W-1:0] q_by_re;

  always_ff @(posedge clk) begin
    i_by_re <= (PRODUCT_W'(i_by_re_high) <<< SPLIT) + PRODUCT_W'(i_by_re_low);
    q_by_im <= (PRODUCT_W'(q_by_im_high) <<< SPLIT) + PRODUCT_W'(q_by_im_low);
    i_by_im <= (PRODUCT_W'(i_by_im_high) <<< SPLIT) + PRODUCT_W'(i_by_im_low);
    q_by_re <= (PRODUCT_W'(q_by_re_high) <<< SPLIT) + PRODUCT_W'(q_by_re_low);
  end

  // add, scale by 1/1024 and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = SUM_W'(i_by_re) - SUM_W'(q_by_im);
  assign sum_q = SUM_W'(i_by_im) + SUM_W'(q_by_re);

  function automatic logic signed [CARRIER_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value[SHIFTED_W-1:CARRIER_W-1] == {(SHIFTED_W-CARRIER_W+1){value[SHIFTED_W-1]}}) begin
      return value[CARRIER_W-1:0];
    end
    return {value[SHIFTED_W-1], {(CARRIER_W-1){~value[SHIFTED_W-1]}}};
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(sum_i[SUM_W-1:10]);
    out_q <= saturate(sum_q[SUM_W-1:10]);
  end

endmodule
