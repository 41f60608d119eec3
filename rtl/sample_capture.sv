// Calibration sample capture

module sample_capture
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // calibration stream, of which bits 9:2 are stored
  input  logic                 cal_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CARRIER_W-1:0] cal_a_i,
  input  logic [CARRIER_W-1:0] cal_a_q,
  input  logic [CARRIER_W-1:0] cal_b_i,
  input  logic [CARRIER_W-1:0] cal_b_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // run control
  input  logic                 start,
  input  logic                 abort,
  output logic                 done,

  // correlator reads, word address over the four macros of a carrier
  input  logic                 a_read,
  input  logic [9:0]           a_address,
  input  logic                 b_read,
  input  logic [9:0]           b_address,
  output logic                 a_valid,
  output logic [31:0]          a_word,
  output logic                 b_valid,
  output logic [31:0]          b_word,

  // read-back, macros 0 to 3 of carrier A and 4 to 7 of carrier B
  input  logic [2:0]           rb_memory,
  input  logic [7:0]           rb_address,
  input  logic                 rb_read,
  output logic                 rb_free,
  output logic                 rb_valid,
  output logic [31:0]          rb_word
);

  localparam int LAST_SAMPLE = CAL_SAMPLES - 1;
  localparam int LAST_WORD = CAL_SAMPLES / 2 - 1;

  // capture control
  logic        capturing;
  logic        write_pending;
  logic [10:0] sample_count;
  logic [9:0]  write_index;
  logic        take;
  logic        busy;

  assign take = capturing & cal_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      write_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      if (abort) begin
        capturing <= 1'b0;
      end else if (start) begin
        capturing <= 1'b1;
      end else if (take && sample_count == 11'(LAST_SAMPLE)) begin
        capturing <= 1'b0;
      end
      write_pending <= take & sample_count[0] & ~abort;
      done <= write_pending & (write_index == 10'(LAST_WORD)) & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sample_count <= '0;
    end else if (take) begin
      sample_count <= sample_count + 11'd1;
    end
    if (take && sample_count[0]) begin
      write_index <= sample_count[10:1];
    end
  end

  assign busy = capturing | write_pending;

  // pack two samples a word, the earlier in bits 15:0
  logic        capture_clock;
  logic [15:0] earlier_a;
  logic [15:0] earlier_b;
  logic [31:0] word_a;
  logic [31:0] word_b;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capturing),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (cal_valid && !sample_count[0]) begin
      earlier_a <= {cal_a_i[9:2], cal_a_q[9:2]};
      earlier_b <= {cal_b_i[9:2], cal_b_q[9:2]};
    end
    if (cal_valid && sample_count[0]) begin
      word_a <= {cal_a_i[9:2], cal_a_q[9:2], earlier_a};
      word_b <= {cal_b_i[9:2], cal_b_q[9:2], earlier_b};
    end
  end

  // per-macro requests, capture first, then correlator, then read-back
  logic [7:0]      capture_hit;
  logic [7:0]      correlator_hit;
  logic [7:0]      readback_hit;
  logic [7:0]      select;
  logic [7:0]      write;
  logic [7:0][7:0] address;
  logic [7:0][31:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [1:0] INDEX = 2'(m % 4);

    logic [7:0] correlator_address;

    if (m < 4) begin : g_carrier_a
      assign correlator_address = a_address[7:0];
      assign correlator_hit[m] = a_read & (a_address[9:8] == INDEX);
    end else begin : g_carrier_b
      assign correlator_address = b_address[7:0];
      assign correlator_hit[m] = b_read & (b_address[9:8] == INDEX);
    end

    assign capture_hit[m] = write_pending & (write_index[9:8] == INDEX);
    assign readback_hit[m] = rb_read & (rb_memory == 3'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        select[m] <= 1'b0;
        write[m] <= 1'b0;
      end else begin
        select[m] <= capture_hit[m] | correlator_hit[m] | readback_hit[m];
        write[m] <= capture_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      if (capture_hit[m]) begin
        address[m] <= write_index[7:0];
      end else if (correlator_hit[m]) begin
        address[m] <= correlator_address;
      end else begin
        address[m] <= rb_address;
      end
    end

    sram_256x32 u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .select     (select[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data ((m < 4) ? word_a : word_b),
      .read_data  (read_data[m])
    );
  end

  // read-back takes a cycle that the capture and the correlator leave free
  assign rb_free = ~busy & ~correlator_hit[rb_memory];

  // follow each read to the cycle its word returns
  logic [2:0]      a_read_delay;
  logic [2:0]      b_read_delay;
  logic [2:0]      rb_read_delay;
  logic [2:0][1:0] a_macro_delay;
  logic [2:0][1:0] b_macro_delay;
  logic [2:0][2:0] rb_macro_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_read_delay <= '0;
      b_read_delay <= '0;
      rb_read_delay <= '0;
    end else begin
      a_read_delay <= {a_read_delay[1:0], a_read};
      b_read_delay <= {b_read_delay[1:0], b_read};
      rb_read_delay <= {rb_read_delay[1:0], rb_read};
    end
  end

  always_ff @(posedge clk) begin
    a_macro_delay <= {a_macro_delay[1:0], a_address[9:8]};
    b_macro_delay <= {b_macro_delay[1:0], b_address[9:8]};
    rb_macro_delay <= {rb_macro_delay[1:0], rb_memory};
  end

  assign a_valid = a_read_delay[2];
  assign a_word = read_data[{1'b0, a_macro_delay[2]}];
  assign b_valid = b_read_delay[2];
  assign b_word = read_data[{1'b1, b_macro_delay[2]}];
  assign rb_valid = rb_read_delay[2];
  assign rb_word = read_data[rb_macro_delay[2]];

endmodule
