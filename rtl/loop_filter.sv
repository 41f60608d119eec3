// Carrier loop PI filter

module loop_filter
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               reload,
  input  logic               enable,
  input  logic signed [15:0] phase_error,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  output logic signed [15:0] frequency,
  output logic signed [15:0] integrator
);

  logic signed [15:0] proportional;
  logic signed [15:0] integral_step;
  logic               proportional_round;
  logic               integral_round;
  logic signed [15:0] proportional_term;
  logic signed [16:0] integral_term;
  logic               enable_q;
  logic signed [16:0] integral_sum;
  logic signed [15:0] integral_next;

  // Round both shifts to nearest by adding the first dropped bit as a carry.
  // A plain arithmetic shift pulls the integrator down by half an LSB a symbol.
  assign proportional = phase_error >>> kp;
  assign integral_step = phase_error >>> ki;
  assign proportional_round = (kp != 4'd0) & phase_error[kp - 4'd1];
  assign integral_round = (ki != 4'd0) & phase_error[ki - 4'd1];

  // Register the shifted terms, so that the variable shift and the sums take
  // a stage each; the carrier loop budget has room for it.
  always_ff @(posedge clk) begin
    proportional_term <= proportional + 16'(proportional_round);
    integral_term <= 17'(integral_step) + 17'(integral_round);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // saturate the integrator
  assign integral_sum = 17'(integrator) + integral_term;

  always_comb begin
    if (integral_sum[16] != integral_sum[15]) begin
      integral_next = integral_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      integral_next = integral_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || reload) begin
      integrator <= '0;
    end else if (enable_q) begin
      integrator <= integral_next;
    end
  end

  // form the wrapping frequency word
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
    end else if (enable_q) begin
      frequency <= integrator + proportional_term;
    end else begin
      frequency <= '0;
    end
  end

endmodule
