// Status link output stage

module status_skid (
  input  logic        clk,
  input  logic        rst,

  // words from the transmitter
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // status link
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data
);

  logic        skid_valid;
  logic [31:0] skid_data;

  // sts_ready only steers these two registers, so the port path stays short
  assign in_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (sts_ready | ~sts_valid) begin
      sts_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sts_ready | ~sts_valid) begin
      sts_data <= skid_valid ? skid_data : in_data;
    end
    if (~(sts_ready | ~sts_valid) & in_valid & ~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
