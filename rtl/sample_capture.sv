// Calibration sample capture

module sample_capture
  import demod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // calibration stream
  input  logic                  cal_valid,
  input  logic [4*SAMPLE_W-1:0] cal_a_pair,
  input  logic [4*SAMPLE_W-1:0] cal_b_pair,
  input  logic [2*SAMPLE_W-1:0] cal_a_delayed,
  input  logic [2*SAMPLE_W-1:0] cal_b_delayed,

  // run control
  input  logic                  start,
  input  logic                  abort,
  output logic                  recording,
  output logic                  gap,
  output logic                  done,

  // correlator reads, word address over the four macros of a carrier
  input  logic                  a_read,
  input  logic [9:0]            a_address,
  input  logic                  b_read,
  input  logic [9:0]            b_address,
  output logic                  a_valid,
  output logic [31:0]           a_word,
  output logic                  b_valid,
  output logic [31:0]           b_word,

  // read-back, macros 0 to 3 of carrier A and 4 to 7 of carrier B
  input  logic [2:0]            rb_memory,
  input  logic [7:0]            rb_address,
  input  logic                  rb_read,
  output logic                  rb_free,
  output logic                  rb_valid,
  output logic [31:0]           rb_word
);

  localparam int LAST_SAMPLE = CAL_SAMPLES - 1;

  // Take the records in consecutive cycles from the start cycle. A cycle
  // without a valid composite inside them is a gap, which aborts the run.
  logic       running;
  logic [9:0] sample_count;
  logic       take;
  logic       take_pair;
  logic       take_word;
  logic       last;

  assign take = start | running;
  assign take_pair = take & (sample_count < 10'(CAL_PAIRS));
  assign take_word = take & sample_count[0];
  assign last = take & (sample_count == 10'(LAST_SAMPLE));
  assign recording = take;
  assign gap = running & ~cal_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      if (abort || last) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      done <= last & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || last) begin
      sample_count <= '0;
    end else if (take) begin
      sample_count <= sample_count + 10'd1;
    end
  end

  // Hold each record's word for its write in the next cycle. A delayed sample
  // goes into the half of the word that its count selects, the earlier low.
  logic        capture_clock;
  logic [31:0] delay_word_a;
  logic [31:0] delay_word_b;
  logic [31:0] shift_word_a;
  logic [31:0] shift_word_b;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (take && !sample_count[0]) begin
      delay_word_a[15:0] <= cal_a_delayed;
      delay_word_b[15:0] <= cal_b_delayed;
    end
    if (take_word) begin
      delay_word_a[31:16] <= cal_a_delayed;
      delay_word_b[31:16] <= cal_b_delayed;
    end
    if (take_pair) begin
      shift_word_a <= cal_a_pair;
      shift_word_b <= cal_b_pair;
    end
  end

  // per-macro requests, capture first, then correlator, then read-back
  logic [7:0]       capture_hit;
  logic [7:0]       correlator_hit;
  logic [7:0]       readback_hit;
  logic [7:0]       select;
  logic [7:0]       write;
  logic [7:0][7:0]  address;
  logic [7:0][31:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [1:0] INDEX = 2'(m % 4);

    logic [7:0]  correlator_address;
    logic [7:0]  capture_address;
    logic [31:0] write_data;

    if (m < 4) begin : g_carrier_a
      assign correlator_address = a_address[7:0];
      assign correlator_hit[m] = a_read & (a_address[9:8] == INDEX);
    end else begin : g_carrier_b
      assign correlator_address = b_address[7:0];
      assign correlator_hit[m] = b_read & (b_address[9:8] == INDEX);
    end

    // macros 0 and 1 of a carrier hold the delay record, 2 and 3 the shift record
    if (m % 4 < 2) begin : g_delay_record
      assign capture_hit[m] = take_word & (sample_count[9] == INDEX[0]);
      assign capture_address = sample_count[8:1];
      assign write_data = (m < 4) ? delay_word_a : delay_word_b;
    end else begin : g_shift_record
      assign capture_hit[m] = take_pair & (sample_count[8] == INDEX[0]);
      assign capture_address = sample_count[7:0];
      assign write_data = (m < 4) ? shift_word_a : shift_word_b;
    end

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
        address[m] <= capture_address;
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
      .write_data (write_data),
      .read_data  (read_data[m])
    );
  end

  // read-back takes a cycle that the capture and the correlator leave free
  assign rb_free = ~take & ~correlator_hit[rb_memory];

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
