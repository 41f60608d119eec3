// Sample capture memory

module sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_done;
  logic        read_clock;
  logic        macro_clock;

  // clock the macro only in cycles that select it
  clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (select),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (select)
  );

  // note which cycles return a read word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= select & ~write;
    end
  end

  // hold the word until the next read returns
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
