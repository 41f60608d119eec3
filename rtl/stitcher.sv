// Carrier stitcher

module stitcher
  import demod_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                a_valid,
  input  logic signed [SAMPLE_W-1:0]          a_i,
  input  logic signed [SAMPLE_W-1:0]          a_q,
  input  logic                                b_valid,
  input  logic signed [SAMPLE_W-1:0]          b_i,
  input  logic signed [SAMPLE_W-1:0]          b_q,
  input  logic [7:0]                          delay_a,
  input  logic [7:0]                          delay_b,
  input  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_a,
  input  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_b,
  input  logic [GAIN_W-1:0]                   gain_a_re,
  input  logic [GAIN_W-1:0]                   gain_a_im,
  input  logic [GAIN_W-1:0]                   gain_b_re,
  input  logic [GAIN_W-1:0]                   gain_b_im,
  input  logic [PHASE_W-1:0]                  shift_a,
  input  logic [PHASE_W-1:0]                  shift_b,
  input  logic [7:0]                          fraction_a,
  input  logic [7:0]                          fraction_b,
  input  logic [7:0]                          denominator,
  input  logic                                fraction_written,
  output logic                                comp_valid,
  output logic [1:0][CARRIER_W-1:0]           comp_i,
  output logic [1:0][CARRIER_W-1:0]           comp_q,
  output logic                                cal_valid,
  output logic [4*SAMPLE_W-1:0]               cal_a_pair,
  output logic [4*SAMPLE_W-1:0]               cal_b_pair,
  output logic [2*SAMPLE_W-1:0]               cal_a_delayed,
  output logic [2*SAMPLE_W-1:0]               cal_b_delayed
);

  // both carriers start the common index n together
  logic delayed_a_valid;
  logic delayed_b_valid;
  logic both_valid;

  assign both_valid = delayed_a_valid & delayed_b_valid;

  // carrier A
  logic signed [SAMPLE_W-1:0]  a_delayed_i;
  logic signed [SAMPLE_W-1:0]  a_delayed_q;
  logic                        a_pair_valid;
  logic signed [CARRIER_W-1:0] a_even_i;
  logic signed [CARRIER_W-1:0] a_even_q;
  logic signed [CARRIER_W-1:0] a_odd_i;
  logic signed [CARRIER_W-1:0] a_odd_q;

  carrier_chain u_chain_a (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (a_valid),
    .in_i             (a_i),
    .in_q             (a_q),
    .delay            (delay_a),
    .shape            (shape_a),
    .gain_re          (gain_a_re),
    .gain_im          (gain_a_im),
    .shift            (shift_a),
    .fraction         (fraction_a),
    .denominator      (denominator),
    .fraction_written (fraction_written),
    .delayed_valid    (delayed_a_valid),
    .delayed_i        (a_delayed_i),
    .delayed_q        (a_delayed_q),
    .both_valid       (both_valid),
    .out_valid        (a_pair_valid),
    .out_even_i       (a_even_i),
    .out_even_q       (a_even_q),
    .out_odd_i        (a_odd_i),
    .out_odd_q        (a_odd_q)
  );

  // carrier B
  logic signed [SAMPLE_W-1:0]  b_delayed_i;
  logic signed [SAMPLE_W-1:0]  b_delayed_q;
  logic                        b_pair_valid;
  logic signed [CARRIER_W-1:0] b_even_i;
  logic signed [CARRIER_W-1:0] b_even_q;
  logic signed [CARRIER_W-1:0] b_odd_i;
  logic signed [CARRIER_W-1:0] b_odd_q;

  carrier_chain u_chain_b (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (b_valid),
    .in_i             (b_i),
    .in_q             (b_q),
    .delay            (delay_b),
    .shape            (shape_b),
    .gain_re          (gain_b_re),
    .gain_im          (gain_b_im),
    .shift            (shift_b),
    .fraction         (fraction_b),
    .denominator      (denominator),
    .fraction_written (fraction_written),
    .delayed_valid    (delayed_b_valid),
    .delayed_i        (b_delayed_i),
    .delayed_q        (b_delayed_q),
    .both_valid       (both_valid),
    .out_valid        (b_pair_valid),
    .out_even_i       (b_even_i),
    .out_even_q       (b_even_q),
    .out_odd_i        (b_odd_i),
    .out_odd_q        (b_odd_q)
  );

  // count the settle pairs
  logic       pair_valid;
  logic [3:0] settle;

  assign pair_valid = a_pair_valid & b_pair_valid;

  always_ff @(posedge clk) begin
    if (rst || !pair_valid) begin
      settle <= '0;
    end else if (settle != 4'(STITCH_SETTLE)) begin
      settle <= settle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      comp_valid <= 1'b0;
    end else begin
      comp_valid <= pair_valid && settle == 4'(STITCH_SETTLE);
    end
  end

  assign cal_valid = comp_valid;

  // add the carriers and saturate
  function automatic logic [CARRIER_W-1:0] add_saturate(input logic signed [CARRIER_W-1:0] left,
                                                        input logic signed [CARRIER_W-1:0] right);
    logic signed [CARRIER_W:0] sum;
    sum = (CARRIER_W+1)'(left) + (CARRIER_W+1)'(right);
    if (sum[CARRIER_W] == sum[CARRIER_W-1]) begin
      return sum[CARRIER_W-1:0];
    end
    return {sum[CARRIER_W], {(CARRIER_W-1){~sum[CARRIER_W]}}};
  endfunction

  always_ff @(posedge clk) begin
    comp_i[0] <= add_saturate(a_even_i, b_even_i);
    comp_q[0] <= add_saturate(a_even_q, b_even_q);
    comp_i[1] <= add_saturate(a_odd_i, b_odd_i);
    comp_q[1] <= add_saturate(a_odd_q, b_odd_q);
  end

  // Pass each carrier's shifted pair, cut to bits 9:2 with the even sample
  // low, and its delayed sample to the calibrator. Both take one register,
  // so the delayed sample stays CAL_LEAD samples ahead of the pair.
  always_ff @(posedge clk) begin
    cal_a_pair <= {a_odd_i[9:2], a_odd_q[9:2], a_even_i[9:2], a_even_q[9:2]};
    cal_b_pair <= {b_odd_i[9:2], b_odd_q[9:2], b_even_i[9:2], b_even_q[9:2]};
    cal_a_delayed <= {a_delayed_i, a_delayed_q};
    cal_b_delayed <= {b_delayed_i, b_delayed_q};
  end

endmodule
