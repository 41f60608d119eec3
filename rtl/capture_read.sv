// ADC capture read side

module capture_read
  import demod_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       adc_rst,
  input  logic [3:0]                 write_gray,
  input  logic                       flush_ack,
  input  logic [31:0]                read_word,
  output logic [2:0]                 read_address,
  output logic [3:0]                 read_gray,
  output logic                       flush_request,
  output logic                       smp_valid,
  output logic signed [SAMPLE_W-1:0] smp_i,
  output logic signed [SAMPLE_W-1:0] smp_q,
  output logic                       link_valid,
  output logic                       restart
);

  logic [3:0]  write_gray_seen;
  logic [3:0]  write_gray_last;
  logic        ack_seen;
  logic        adc_reset_seen;
  logic        flush_release;
  logic        filling;
  logic        running;
  logic        odd_phase;
  logic [2:0]  stall_count;
  logic        write_step;
  logic        stalled;
  logic        word_ready;
  logic        word_due;
  logic        underflow;
  logic        stale_ack;
  logic        flush_due;
  logic        start;
  logic        take_word;
  logic [15:0] sample;
  logic [15:0] odd_sample;

  // synchronize the ADC side
  sync_bits #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (core_clk),
    .d   (flush_ack),
    .q   (ack_seen)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_adc_reset_sync (
    .clk (core_clk),
    .d   (adc_rst),
    .q   (adc_reset_seen)
  );

  // watch the write pointer for a stop
  assign write_step = (write_gray_seen != write_gray_last);
  assign stalled = ~write_step & (stall_count == 3'd7);

  always_ff @(posedge core_clk) begin
    write_gray_last <= write_gray_seen;
  end

  always_ff @(posedge core_clk) begin
    if (write_step | ~(filling | running)) begin
      stall_count <= 3'd0;
    end else begin
      stall_count <= stall_count + 3'd1;
    end
  end

  // find the flush causes
  assign word_ready = (write_gray_seen != read_gray);
  assign word_due = running & ~odd_phase;
  assign underflow = word_due & ~word_ready;

  // Flush again if the write pointer is not at zero when the acknowledge drops. The
  // acknowledge was then left over from before a core reset, or from an ADC domain
  // that powered up without a clock.
  assign stale_ack = flush_release & ~ack_seen & (write_gray_seen != 4'd0);

  assign flush_due = adc_reset_seen | ((filling | running) & stalled) | underflow | stale_ack;

  // Start on the synchronized pointer alone, so that two carriers with equal clocks
  // start in the same cycle. With the read pointer at zero, Gray bit 3 or 2 set means
  // four words or more.
  assign start = filling & (write_gray_seen[3] | write_gray_seen[2]);
  assign take_word = (start | word_due) & ~flush_due;

  // step through the flush handshake
  always_ff @(posedge core_clk) begin
    if (core_rst | flush_due) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
      filling <= 1'b0;
      running <= 1'b0;
    end else begin
      if (flush_request & ack_seen) begin
        flush_request <= 1'b0;
        flush_release <= 1'b1;
      end
      if (flush_release & ~ack_seen) begin
        flush_release <= 1'b0;
        filling <= 1'b1;
      end
      if (start) begin
        filling <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // Leave the core reset out of the restart count, to keep RESTARTS at zero after it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart <= 1'b0;
    end else begin
      restart <= flush_due & ~flush_request;
    end
  end

  // alternate word and odd-sample cycles
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      odd_phase <= 1'b0;
    end else begin
      odd_phase <= take_word;
    end
  end

  // hold the read pointer at zero through the flush
  gray_pointer u_read_pointer (
    .clk     (core_clk),
    .clear   (core_rst | flush_request | flush_due),
    .step    (take_word),
    .gray    (read_gray),
    .address (read_address)
  );

  // present the even sample, then the odd one
  always_ff @(posedge core_clk) begin
    if (take_word) begin
      sample <= read_word[15:0];
      odd_sample <= read_word[31:16];
    end else begin
      sample <= odd_sample;
    end
  end

  assign smp_i = sample[15:8];
  assign smp_q = sample[7:0];
  assign smp_valid = running;
  assign link_valid = running;

endmodule
