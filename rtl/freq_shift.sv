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
  input  logic [7:0]                  fraction,
  input  logic [7:0]                  denominator,
  input  logic                        fraction_written,
  output logic                        out_valid,
  output logic signed [CARRIER_W-1:0] out_even_i,
  output logic signed [CARRIER_W-1:0] out_even_q,
  output logic signed [CARRIER_W-1:0] out_odd_i,
  output logic signed [CARRIER_W-1:0] out_odd_q
);

  localparam int PRODUCT_W = CARRIER_W + TRIG_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int SHIFTED_W = SUM_W - 9;
  localparam int REMAINDER_SUM_W = 11;

  // Register the step. The integer part takes one stage more than the
  // fraction, because the remainder runs a cycle ahead of the integer part,
  // so that both parts of a pair use the step of the same cycle.
  logic [PHASE_W-1:0] step_in;
  logic [PHASE_W-1:0] step_held;
  logic [PHASE_W-1:0] step;
  logic [7:0]         fraction_in;
  logic [7:0]         denominator_in;

  always_ff @(posedge clk) begin
    step_in <= shift;
    step_held <= step_in;
    step <= step_held;
    fraction_in <= fraction;
    denominator_in <= denominator;
  end

  // Carry a write of the fraction with the fraction, so that it clears the
  // remainder at the pair where the new value first acts.
  logic clear_in;
  logic clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_in <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear_in <= fraction_written;
      clear <= clear_in;
    end
  end

  // Precompute the remainder's sums over one and two samples. A fraction that
  // is not below the denominator counts as 0 and never carries.
  logic                              fraction_on;
  logic [7:0]                        fraction_used;
  logic signed [REMAINDER_SUM_W-1:0] step_over;
  logic [7:0]                        fraction_step;
  logic signed [REMAINDER_SUM_W-1:0] double_over;
  logic signed [REMAINDER_SUM_W-1:0] double_over_twice;

  assign fraction_used = (fraction_in < denominator_in) ? fraction_in : 8'd0;

  always_ff @(posedge clk) begin
    fraction_on <= fraction_in < denominator_in;
    step_over <= REMAINDER_SUM_W'(fraction_used) - REMAINDER_SUM_W'(denominator_in);
    fraction_step <= fraction_used;
    double_over <= REMAINDER_SUM_W'({fraction_used, 1'b0}) - REMAINDER_SUM_W'(denominator_in);
    double_over_twice <= REMAINDER_SUM_W'({fraction_used, 1'b0}) - REMAINDER_SUM_W'({denominator_in, 1'b0});
  end

  // Carry the pair valid bit. lead_valid belongs to the pair that enters three
  // cycles later, so that its remainder, its phases and its table values are
  // ready when it arrives.
  logic phase_valid;
  logic table_valid;
  logic input_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      table_valid <= 1'b0;
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      phase_valid <= lead_valid;
      table_valid <= phase_valid;
      input_valid <= table_valid;
      product_valid <= input_valid;
      out_valid <= product_valid;
    end
  end

  // Start the phases at the first valid pair after a reset and run them on
  // in every later cycle.
  logic started;
  logic first;
  logic first_pair;

  assign first = lead_valid & ~started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      first_pair <= 1'b0;
    end else begin
      started <= started | lead_valid;
      first_pair <= first;
    end
  end

  // Advance the odd remainder by two fractions, noting the carry of each
  // sample. A write of the fraction starts the pair from a remainder of 0.
  logic [7:0]                        remainder;
  logic [7:0]                        remainder_used;
  logic signed [REMAINDER_SUM_W-1:0] even_over;
  logic signed [REMAINDER_SUM_W-1:0] odd_over;
  logic signed [REMAINDER_SUM_W-1:0] odd_over_twice;
  logic [7:0]                        odd_plain;
  logic                              even_carry_next;
  logic                              odd_carry_next;
  logic                              even_carry;
  logic                              odd_carry;

  assign remainder_used = clear ? 8'd0 : remainder;
  assign even_over = REMAINDER_SUM_W'(remainder_used) + step_over;
  assign odd_over = REMAINDER_SUM_W'(remainder_used) + double_over;
  assign odd_over_twice = REMAINDER_SUM_W'(remainder_used) + double_over_twice;
  assign odd_plain = remainder_used + {fraction_step[6:0], 1'b0};

  assign even_carry_next = fraction_on & ~even_over[REMAINDER_SUM_W-1];
  assign odd_carry_next = fraction_on & ~(even_carry_next ? odd_over_twice[REMAINDER_SUM_W-1] : odd_over[REMAINDER_SUM_W-1]);

  always_ff @(posedge clk) begin
    if (first) begin
      remainder <= fraction_step;
    end else if (even_carry_next && odd_carry_next) begin
      remainder <= odd_over_twice[7:0];
    end else if (even_carry_next || odd_carry_next) begin
      remainder <= odd_over[7:0];
    end else begin
      remainder <= odd_plain;
    end
    even_carry <= even_carry_next;
    odd_carry <= odd_carry_next;
  end

  // Advance the integer parts a cycle later: the even sample from the odd
  // one before it by one step, the odd sample by two.
  logic [PHASE_W-1:0] odd_phase;
  logic [7:0]         even_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_W-1:0] even_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  assign even_phase = odd_phase + step + PHASE_W'(even_carry);

  always_ff @(posedge clk) begin
    if (first_pair) begin
      even_address <= 8'd0;
      odd_phase <= step;
    end else begin
      even_address <= even_phase[PHASE_W-1:PHASE_W-8];
      odd_phase <= odd_phase + {step[PHASE_W-2:0], odd_carry} + PHASE_W'(even_carry);
    end
  end

  // look up and register sine and cosine
  logic signed [TRIG_W-1:0] sine [2];
  logic signed [TRIG_W-1:0] cosine [2];

  sincos_table u_table_even (
    .address (even_address),
    .sine    (sine[0]),
    .cosine  (cosine[0])
  );

  sincos_table u_table_odd (
    .address (odd_phase[PHASE_W-1:PHASE_W-8]),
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
