// LMS error rotation and quantizer

module lms_error
  import demod_pkg::*;
(
  input  logic                      clk,
  input  logic signed [ERROR_W-1:0] error_re,
  input  logic signed [ERROR_W-1:0] error_im,
  input  logic signed [TRIG_W-1:0]  cosine,
  input  logic signed [TRIG_W-1:0]  sine,
  input  logic [7:0]                threshold,
  output logic signed [1:0]         quantized_re,
  output logic signed [1:0]         quantized_im
);

  // Delay the table outputs by the derotator and slicer stages, so that each
  // error turns back by the phase its own symbol used.
  localparam int HOLD = STAGES_DEROTATE + STAGES_SLICE;

  logic signed [TRIG_W-1:0] held_cosine [HOLD];
  logic signed [TRIG_W-1:0] held_sine [HOLD];

  always_ff @(posedge clk) begin
    held_cosine[0] <= cosine;
    held_sine[0] <= sine;
    for (int i = 1; i < HOLD; i++) begin
      held_cosine[i] <= held_cosine[i-1];
      held_sine[i] <= held_sine[i-1];
    end
  end

  // rotate back by the conjugate of the derotation
  logic signed [CARRIER_W-1:0] rotated_re;
  logic signed [CARRIER_W-1:0] rotated_im;

  rotator #(
    .IN_W      (ERROR_W),
    .OUT_W     (CARRIER_W),
    .CONJUGATE (1'b0)
  ) u_rotator (
    .clk    (clk),
    .in_re  (error_re),
    .in_im  (error_im),
    .cosine (held_cosine[HOLD-1]),
    .sine   (held_sine[HOLD-1]),
    .out_re (rotated_re),
    .out_im (rotated_im)
  );

  // quantize to -1, 0 or +1
  function automatic logic signed [1:0] quantize(
    input logic signed [CARRIER_W-1:0] value,
    input logic [7:0]                  limit
  );
    logic [CARRIER_W-1:0] magnitude;
    magnitude = value[CARRIER_W-1] ? -value : value;
    if (magnitude <= CARRIER_W'(limit)) begin
      quantize = 2'sd0;
    end else if (value[CARRIER_W-1]) begin
      quantize = -2'sd1;
    end else begin
      quantize = 2'sd1;
    end
  endfunction

  always_ff @(posedge clk) begin
    quantized_re <= quantize(rotated_re, threshold);
    quantized_im <= quantize(rotated_im, threshold);
  end

endmodule
