// Half-band 2x interpolator

module halfband_interp
  import demod_pkg::*;
(
  input  logic                        clk,
  input  logic signed [CARRIER_W-1:0] in_i,
  input  logic signed [CARRIER_W-1:0] in_q,
  output logic signed [CARRIER_W-1:0] even_i,
  output logic signed [CARRIER_W-1:0] even_q,
  output logic signed [CARRIER_W-1:0] odd_i,
  output logic signed [CARRIER_W-1:0] odd_q
);

  localparam int PAIR_W = CARRIER_W + 1;
  localparam int SUM_W = CARRIER_W + 5;
  localparam int SHIFTED_W = SUM_W - 4;

  // keep g[n-1] to g[n-3]
  logic signed [CARRIER_W-1:0] history_i [1:3];
  logic signed [CARRIER_W-1:0] history_q [1:3];

  always_ff @(posedge clk) begin
    history_i[1] <= in_i;
    history_q[1] <= in_q;
    history_i[2] <= history_i[1];
    history_q[2] <= history_q[1];
    history_i[3] <= history_i[2];
    history_q[3] <= history_q[2];
  end

  // add the inner and outer pairs
  logic signed [PAIR_W-1:0]    inner_i;
  logic signed [PAIR_W-1:0]    inner_q;
  logic signed [PAIR_W-1:0]    outer_i;
  logic signed [PAIR_W-1:0]    outer_q;
  logic signed [CARRIER_W-1:0] centre_i;
  logic signed [CARRIER_W-1:0] centre_q;

  always_ff @(posedge clk) begin
    inner_i <= PAIR_W'(history_i[2]) + PAIR_W'(history_i[1]);
    inner_q <= PAIR_W'(history_q[2]) + PAIR_W'(history_q[1]);
    outer_i <= PAIR_W'(history_i[3]) + PAIR_W'(in_i);
    outer_q <= PAIR_W'(history_q[3]) + PAIR_W'(in_q);
    centre_i <= history_i[2];
    centre_q <= history_q[2];
  end

  // form 9 * inner - outer, scale by 1/16 and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = (SUM_W'(inner_i) <<< 3) + SUM_W'(inner_i) - SUM_W'(outer_i);
  assign sum_q = (SUM_W'(inner_q) <<< 3) + SUM_W'(inner_q) - SUM_W'(outer_q);

  function automatic logic signed [CARRIER_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value[SHIFTED_W-1:CARRIER_W-1] == {(SHIFTED_W-CARRIER_W+1){value[SHIFTED_W-1]}}) begin
      return value[CARRIER_W-1:0];
    end
    return {value[SHIFTED_W-1], {(CARRIER_W-1){~value[SHIFTED_W-1]}}};
  endfunction

  always_ff @(posedge clk) begin
    even_i <= centre_i;
    even_q <= centre_q;
    odd_i <= saturate(sum_i[SUM_W-1:4]);
    odd_q <= saturate(sum_q[SUM_W-1:4]);
  end

endmodule
