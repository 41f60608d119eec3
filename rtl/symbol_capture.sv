// Symbol capture

module symbol_capture
  import demod_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // symbols and errors from the slicer, symbols cut to bits 11:4
  input  logic                sym_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SYMBOL_W-1:0] sym_i,
  input  logic [SYMBOL_W-1:0] sym_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ERROR_W-1:0]  err_i,
  input  logic [ERROR_W-1:0]  err_q,

  // capture control
  input  logic                start,
  output logic                busy,
  output logic                ignored,

  // read-back, macro 0 holds words 0 to 255
  input  logic                rb_memory,
  input  logic [7:0]          rb_address,
  input  logic                rb_read,
  output logic                rb_free,
  output logic                rb_valid,
  output logic [63:0]         rb_word
);

  localparam int LAST_SYMBOL = SYMBOL_CAPTURE - 1;

  // capture control
  logic        capturing;
  logic        write_pending;
  logic [9:0]  symbol_count;
  logic [8:0]  write_index;
  logic        take;

  assign take = capturing & sym_valid;
  assign busy = capturing | write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      write_pending <= 1'b0;
      ignored <= 1'b0;
    end else begin
      if (start && !busy) begin
        capturing <= 1'b1;
      end else if (take && symbol_count == 10'(LAST_SYMBOL)) begin
        capturing <= 1'b0;
      end
      write_pending <= take & symbol_count[0];
      ignored <= start & busy;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      symbol_count <= '0;
    end else if (take) begin
      symbol_count <= symbol_count + 10'd1;
    end
    if (take && symbol_count[0]) begin
      write_index <= symbol_count[9:1];
    end
  end

  // clamp the 9-bit errors to 8 bits
  function automatic logic [7:0] saturate_error(input logic [ERROR_W-1:0] error);
    if (error[8] != error[7]) begin
      saturate_error = error[8] ? 8'h80 : 8'h7f;
    end else begin
      saturate_error = error[7:0];
    end
  endfunction

  logic [31:0] pair;

  assign pair = {sym_q[11:4], sym_i[11:4], saturate_error(err_q), saturate_error(err_i)};

  // pack two pairs a word, the earlier in bits 31:0
  logic        capture_clock;
  logic [31:0] earlier_pair;
  logic [63:0] word;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capturing),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (sym_valid && !symbol_count[0]) begin
      earlier_pair <= pair;
    end
    if (sym_valid && symbol_count[0]) begin
      word <= {pair, earlier_pair};
    end
  end

  // per-macro requests, capture before read-back
  logic [1:0]      capture_hit;
  logic [1:0]      readback_hit;
  logic [1:0]      select;
  logic [1:0]      write;
  logic [1:0][7:0] address;
  logic [1:0][63:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign capture_hit[m] = write_pending & (write_index[8] == 1'(m));
    assign readback_hit[m] = rb_read & (rb_memory == 1'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        select[m] <= 1'b0;
        write[m] <= 1'b0;
      end else begin
        select[m] <= capture_hit[m] | readback_hit[m];
        write[m] <= capture_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      if (capture_hit[m]) begin
        address[m] <= write_index[7:0];
      end else begin
        address[m] <= rb_address;
      end
    end

    sram_256x64 u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .select     (select[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data (word),
      .read_data  (read_data[m])
    );
  end

  assign rb_free = ~capture_hit[rb_memory];

  // follow each read-back to the cycle its word returns
  logic [2:0] rb_read_delay;
  logic [2:0] rb_macro_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_read_delay <= '0;
    end else begin
      rb_read_delay <= {rb_read_delay[1:0], rb_read};
    end
  end

  always_ff @(posedge clk) begin
    rb_macro_delay <= {rb_macro_delay[1:0], rb_memory};
  end

  assign rb_valid = rb_read_delay[2];
  assign rb_word = read_data[rb_macro_delay[2]];

endmodule
