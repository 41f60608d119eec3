// Delay line register file

module regfile_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        read_clock;
  logic        write_clock;

  // clock each port only in cycles that use it
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clock)
  );

  // mark the cycle in which the macro presents read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // hold the word until the next read, because the macro drives X while idle
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
