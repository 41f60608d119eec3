// Carrier NCO

module nco
  import demod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic signed [15:0]       frequency,
  output logic [PHASE_W-1:0]       phase,
  output logic signed [TRIG_W-1:0] cosine,
  output logic signed [TRIG_W-1:0] sine
);

  // advance the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_W'(frequency);
    end
  end

  // look up sine and cosine
  logic signed [TRIG_W-1:0] table_sine;
  logic signed [TRIG_W-1:0] table_cosine;

  sincos_table u_table (
    .address (phase[PHASE_W-1:PHASE_W-8]),
    .sine    (table_sine),
    .cosine  (table_cosine)
  );

  always_ff @(posedge clk) begin
    sine <= table_sine;
    cosine <= table_cosine;
  end

endmodule
