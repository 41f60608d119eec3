// Coarse delay line

module delay_line
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic signed [SAMPLE_W-1:0] in_i,
  input  logic signed [SAMPLE_W-1:0] in_q,
  input  logic [7:0]                 delay,
  output logic                       out_valid,
  output logic signed [SAMPLE_W-1:0] out_i,
  output logic signed [SAMPLE_W-1:0] out_q
);

  // Cycles from the input register to the output register at zero delay.
  // Eight is the least that reads a word after its write, and with it a
  // delay of up to 254 still reads every word before it is overwritten.
  localparam int LATENCY = 8;
  localparam logic [7:0] DELAY_MAX = 8'd252;
  localparam logic [7:0] READ_LEAD = 8'(LATENCY - 4);
  localparam logic [8:0] FILL_EXTRA = 9'(LATENCY - 1);

  localparam int WORD_W = 4 * 2 * SAMPLE_W;

  // register the input sample
  logic                        sample_valid;
  logic [2*SAMPLE_W-1:0]       sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= {in_i, in_q};
  end

  // clamp the delay and restart the fill on a change
  logic [7:0] delay_in;
  logic [7:0] delay_clamped;
  logic [7:0] delay_q;
  logic       delay_changed;

  always_ff @(posedge clk) begin
    delay_in <= delay;
  end

  assign delay_clamped = (delay_in > DELAY_MAX) ? DELAY_MAX : delay_in;
  assign delay_changed = delay_clamped != delay_q;

  always_ff @(posedge clk) begin
    delay_q <= delay_clamped;
  end

  // count samples from the first valid one
  logic [7:0] write_count;

  always_ff @(posedge clk) begin
    if (rst || !sample_valid) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 8'd1;
    end
  end

  // gather four samples a word
  logic [2*SAMPLE_W-1:0] lane0;
  logic [2*SAMPLE_W-1:0] lane1;
  logic [2*SAMPLE_W-1:0] lane2;

  always_ff @(posedge clk) begin
    if (sample_valid && write_count[1:0] == 2'd0) begin
      lane0 <= sample;
    end
    if (sample_valid && write_count[1:0] == 2'd1) begin
      lane1 <= sample;
    end
    if (sample_valid && write_count[1:0] == 2'd2) begin
      lane2 <= sample;
    end
  end

  // drive the write port from registers
  logic              write_enable;
  logic [5:0]        write_address;
  logic [WORD_W-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= sample_valid && write_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_count[7:2];
    write_data <= {sample, lane2, lane1, lane0};
  end

  // Index the read side by the sample it fetches, LATENCY + delay behind the
  // write side, so that words are read every fourth cycle at the phase that
  // the delay sets.
  logic [7:0] read_count_next;
  logic [7:0] read_count;
  logic       read_enable;

  assign read_count_next = write_count - READ_LEAD - delay_q;

  always_ff @(posedge clk) begin
    read_count <= read_count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= sample_valid && read_count_next[1:0] == 2'd0;
    end
  end

  logic [WORD_W-1:0] read_data;

  regfile_64x64 u_regfile (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_count[7:2]),
    .read_data     (read_data)
  );

  // pick the sample from the held word, two cycles after its read
  logic [1:0]            lane;
  logic [2*SAMPLE_W-1:0] lane_sample;

  assign lane = read_count[1:0] + 2'd2;
  assign lane_sample = read_data[lane*2*SAMPLE_W +: 2*SAMPLE_W];

  always_ff @(posedge clk) begin
    out_i <= lane_sample[2*SAMPLE_W-1:SAMPLE_W];
    out_q <= lane_sample[SAMPLE_W-1:0];
  end

  // count down the fill; the output is valid once it reaches zero
  logic [8:0] fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (!sample_valid || delay_changed) begin
      fill <= {1'b0, delay_clamped} + FILL_EXTRA;
    end else if (fill != '0) begin
      fill <= fill - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sample_valid && !delay_changed && fill == '0;
    end
  end

endmodule
