// Stitcher carrier chain

module carrier_chain
  import demod_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic signed [SAMPLE_W-1:0]          in_i,
  input  logic signed [SAMPLE_W-1:0]          in_q,
  input  logic [7:0]                          delay,
  input  logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape,
  input  logic [GAIN_W-1:0]                   gain_re,
  input  logic [GAIN_W-1:0]                   gain_im,
  input  logic [PHASE_W-1:0]                  shift,
  input  logic [7:0]                          fraction,
  input  logic [7:0]                          denominator,
  input  logic                                fraction_written,
  output logic                                delayed_valid,
  output logic signed [SAMPLE_W-1:0]          delayed_i,
  output logic signed [SAMPLE_W-1:0]          delayed_q,
  input  logic                                both_valid,
  output logic                                out_valid,
  output logic signed [CARRIER_W-1:0]         out_even_i,
  output logic signed [CARRIER_W-1:0]         out_even_q,
  output logic signed [CARRIER_W-1:0]         out_odd_i,
  output logic signed [CARRIER_W-1:0]         out_odd_q
);

  // Cycles from the delay line output to the shift's lead_valid input:
  // shaping 3, gain 3 and interpolation 2, less the shift's lead of 3.
  localparam int LEAD_DELAY = 5;

  // coarse delay
  delay_line u_delay (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .delay     (delay),
    .out_valid (delayed_valid),
    .out_i     (delayed_i),
    .out_q     (delayed_q)
  );

  // shaping filter
  logic signed [CARRIER_W-1:0] shaped_i;
  logic signed [CARRIER_W-1:0] shaped_q;

  shaping_filter u_shape (
    .clk   (clk),
    .in_i  (delayed_i),
    .in_q  (delayed_q),
    .shape (shape),
    .out_i (shaped_i),
    .out_q (shaped_q)
  );

  // gain and phase
  logic signed [CARRIER_W-1:0] scaled_i;
  logic signed [CARRIER_W-1:0] scaled_q;

  gain_phase u_gain (
    .clk     (clk),
    .in_i    (shaped_i),
    .in_q    (shaped_q),
    .gain_re (gain_re),
    .gain_im (gain_im),
    .out_i   (scaled_i),
    .out_q   (scaled_q)
  );

  // 2x interpolation
  logic signed [CARRIER_W-1:0] even_i;
  logic signed [CARRIER_W-1:0] even_q;
  logic signed [CARRIER_W-1:0] odd_i;
  logic signed [CARRIER_W-1:0] odd_q;

  halfband_interp u_interp (
    .clk    (clk),
    .in_i   (scaled_i),
    .in_q   (scaled_q),
    .even_i (even_i),
    .even_q (even_q),
    .odd_i  (odd_i),
    .odd_q  (odd_q)
  );

  // carry the joint valid bit to the shift
  logic [LEAD_DELAY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LEAD_DELAY-2:0], both_valid};
    end
  end

  // shift to the common baseband
  freq_shift u_shift (
    .clk              (clk),
    .rst              (rst),
    .lead_valid       (valid_pipe[LEAD_DELAY-1]),
    .even_i           (even_i),
    .even_q           (even_q),
    .odd_i            (odd_i),
    .odd_q            (odd_q),
    .shift            (shift),
    .fraction         (fraction),
    .denominator      (denominator),
    .fraction_written (fraction_written),
    .out_valid        (out_valid),
    .out_even_i       (out_even_i),
    .out_even_q       (out_even_q),
    .out_odd_i        (out_odd_i),
    .out_odd_q        (out_odd_q)
  );

endmodule
