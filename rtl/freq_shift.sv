// Shift to the common baseband

module freq_shift
  import demod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        lead_valid,
  input  logic signed [CARRIER_W-1:0] even_i,
  input  logic signed [CARRIER_W-1:0] even_q,
  input  logic signed [CARRIER_W-1:0] odd_i,
  input  logic signed [CARRIER_W-1:0] odd_q,
  input  logic [PHASE_W-1:0]          shift,
  output logic                        out_valid,
  output logic signed [CARRIER_W-1:0] out_even_i,
  output logic signed [CARRIER_W-1:0] out_even_q,
  output logic signed [CARRIER_W-1:0] out_odd_i,
  output logic signed [CARRIER_W-1:0] out_odd_q
);

  localparam int PRODUCT_W = CARRIER_W + TRIG_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int SHIFTED_W = SUM_W - 9;

  // register the step
  logic [PHASE_W-1:0] step;

  always_ff @(posedge clk) begin
    step <= shift;
  end

  // Carry the pair valid bit. lead_valid belongs to the pair that enters two
  // cycles later, so that the phases are ready at the table when it arrives.
  logic table_valid;
  logic input_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      table_valid <= lead_valid;
      input_valid <= table_valid;
      product_valid <= input_valid;
      out_valid <= product_valid;
    end
  end

  // advance the phases by two steps a pair, from 0 and S at the first valid pair
  logic [PHASE_W-1:0] phase_even;
  logic [PHASE_W-1:0] phase_odd;

  always_ff @(posedge clk) begin
    if (rst || !lead_valid) begin
      phase_even <= '0;
      phase_odd <= '0;
    end else if (!table_valid) begin
      phase_even <= '0;
      phase_odd <= step;
    end else begin
      phase_even <= phase_even + {step[PHASE_W-2:0], 1'b0};
      phase_odd <= phase_odd + {step[PHASE_W-2:0], 1'b0};
    end
  end

  // look up and register sine and cosine
  logic signed [TRIG_W-1:0] sine [2];
  logic signed [TRIG_W-1:0] cosine [2];

  sincos_table u_table_even (
    .address (phase_even[PHASE_W-1:PHASE_W-8]),
    .sine    (sine[0]),
    .cosine  (cosine[0])
  );

  sincos_table u_table_odd (
    .address (phase_odd[PHASE_W-1:PHASE_W-8]),
    .sine    (sine[1]),
    .cosine  (cosine[1])
  );

  logic signed [TRIG_W-1:0] sine_q [2];
  logic signed [TRIG_W-1:0] cosine_q [2];

  always_ff @(posedge clk) begin
    sine_q <= sine;
    cosine_q <= cosine;
  end

  // multiply
  logic signed [CARRIER_W-1:0] sample_i [2];
  logic signed [CARRIER_W-1:0] sample_q [2];

  assign sample_i[0] = even_i;
  assign sample_q[0] = even_q;
  assign sample_i[1] = odd_i;
  assign sample_q[1] = odd_q;

  logic signed [PRODUCT_W-1:0] i_cos [2];
  logic signed [PRODUCT_W-1:0] q_sin [2];
  logic signed [PRODUCT_W-1:0] i_sin [2];
  logic signed [PRODUCT_W-1:0] q_cos [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      i_cos[k] <= PRODUCT_W'(sample_i[k]) * PRODUCT_W'(cosine_q[k]);
      q_sin[k] <= PRODUCT_W'(sample_q[k]) * PRODUCT_W'(sine_q[k]);
      i_sin[k] <= PRODUCT_W'(sample_i[k]) * PRODUCT_W'(sine_q[k]);
      q_cos[k] <= PRODUCT_W'(sample_q[k]) * PRODUCT_W'(cosine_q[k]);
    end
  end

  // add, scale by 1/512 and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_i [2];
  logic signed [SUM_W-1:0] sum_q [2];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sum_i[k] = SUM_W'(i_cos[k]) - SUM_W'(q_sin[k]);
      sum_q[k] = SUM_W'(i_sin[k]) + SUM_W'(q_cos[k]);
    end
  end

  function automatic logic signed [CARRIER_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value[SHIFTED_W-1:CARRIER_W-1] == {(SHIFTED_W-CARRIER_W+1){value[SHIFTED_W-1]}}) begin
      return value[CARRIER_W-1:0];
    end
    return {value[SHIFTED_W-1], {(CARRIER_W-1){~value[SHIFTED_W-1]}}};
  endfunction

  always_ff @(posedge clk) begin
    out_even_i <= saturate(sum_i[0][SUM_W-1:9]);
    out_even_q <= saturate(sum_q[0][SUM_W-1:9]);
    out_odd_i <= saturate(sum_i[1][SUM_W-1:9]);
    out_odd_q <= saturate(sum_q[1][SUM_W-1:9]);
  end

endmodule
