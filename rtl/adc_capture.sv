// ADC capture unit

module adc_capture
  import demod_pkg::*;
(
  input  logic                       adc_clk,
  input  logic                       adc_rst,
  input  logic [15:0]                adc_data,
  input  logic                       core_clk,
  input  logic                       core_rst,
  output logic                       smp_valid,
  output logic signed [SAMPLE_W-1:0] smp_i,
  output logic signed [SAMPLE_W-1:0] smp_q,
  output logic                       link_valid,
  output logic                       restart
);

  logic        write_enable;
  logic [2:0]  write_address;
  logic [31:0] write_word;
  logic [3:0]  write_gray;
  logic        flush_ack;
  logic [2:0]  read_address;
  logic [31:0] read_word;
  logic [3:0]  read_gray;
  logic        flush_request;

  // ADC domain
  capture_write u_write (
    .adc_clk       (adc_clk),
    .adc_rst       (adc_rst),
    .adc_data      (adc_data),
    .flush_request (flush_request),
    .read_gray     (read_gray),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word),
    .write_gray    (write_gray),
    .flush_ack     (flush_ack)
  );

  capture_fifo u_fifo (
    .clk           (adc_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word),
    .read_address  (read_address),
    .read_word     (read_word)
  );

  // core domain
  capture_read u_read (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .adc_rst       (adc_rst),
    .write_gray    (write_gray),
    .flush_ack     (flush_ack),
    .read_word     (read_word),
    .read_address  (read_address),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .link_valid    (link_valid),
    .restart       (restart)
  );

endmodule
