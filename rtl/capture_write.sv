// ADC capture write side

module capture_write (
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic [15:0] adc_data,
  input  logic        flush_request,
  input  logic [3:0]  read_gray,
  output logic        write_enable,
  output logic [2:0]  write_address,
  output logic [31:0] write_word,
  output logic [3:0]  write_gray,
  output logic        flush_ack
);

  logic [15:0] rise_sample;
  logic [15:0] fall_sample;
  logic        request_seen;
  logic [3:0]  read_gray_seen;
  logic        full;
  logic        overflow;
  logic        write_open;

  // capture both edges
  always_ff @(posedge adc_clk) begin
    rise_sample <= adc_data;
  end

  always_ff @(negedge adc_clk) begin
    fall_sample <= adc_data;
  end

  // Keep fall_sample to write_word a bare wire. It is a half-cycle path, and the
  // duty-cycle allowance comes off it as well.
  always_ff @(posedge adc_clk) begin
    write_word <= {fall_sample, rise_sample};
  end

  // synchronize the core side
  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (adc_clk),
    .d   (flush_request),
    .q   (request_seen)
  );

  sync_bits #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (adc_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // flag eight words unread
  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  // Acknowledge a flush only out of reset. The reset gates the data input rather than
  // taking a branch, so that an unknown reset gives an unknown acknowledge in simulation.
  always_ff @(posedge adc_clk) begin
    flush_ack <= request_seen & ~adc_rst;
  end

  // Stop for good on a full FIFO. The core then sees a stopped pointer and flushes,
  // where a brief pause would drop a word unnoticed.
  always_ff @(posedge adc_clk) begin
    if (adc_rst | request_seen) begin
      overflow <= 1'b0;
    end else if (write_open & full) begin
      overflow <= 1'b1;
    end
  end

  assign write_open = ~adc_rst & ~request_seen & ~flush_ack & ~overflow;
  assign write_enable = write_open & ~full;

  // Zero the pointer on the flush request, not on reset, to avoid a jump while the core
  // still reads. The core answers the reset with a request within a few cycles.
  gray_pointer u_write_pointer (
    .clk     (adc_clk),
    .clear   (request_seen),
    .step    (write_enable),
    .gray    (write_gray),
    .address (write_address)
  );

endmodule
