// Equalizer

module equalizer
  import demod_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic signed [CARRIER_W-1:0]          even_re,
  input  logic signed [CARRIER_W-1:0]          even_im,
  input  logic signed [CARRIER_W-1:0]          odd_re,
  input  logic signed [CARRIER_W-1:0]          odd_im,
  input  logic                                 tap_write,
  input  logic                                 reload,
  input  logic signed [1:0]                    error_re,
  input  logic signed [1:0]                    error_im,
  input  logic [2:0]                           mu,
  output logic signed [SYMBOL_W-1:0]           z_re,
  output logic signed [SYMBOL_W-1:0]           z_im,
  output logic [EQ_TAPS-1:0][TAP_W-1:0]        words_re,
  output logic [EQ_TAPS-1:0][TAP_W-1:0]        words_im
);

  localparam int LINE_LENGTH = EQ_TAPS + LMS_OFFSET;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (EQ_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int SUM_W = 23 + $clog2(EQ_TAPS);

  // shift the tap line, newest sample first
  logic signed [CARRIER_W-1:0] line_re [LINE_LENGTH];
  logic signed [CARRIER_W-1:0] line_im [LINE_LENGTH];

  always_ff @(posedge clk) begin
    line_re[0] <= odd_re;
    line_im[0] <= odd_im;
    line_re[1] <= even_re;
    line_im[1] <= even_im;
    for (int p = 2; p < LINE_LENGTH; p++) begin
      line_re[p] <= line_re[p-2];
      line_im[p] <= line_im[p-2];
    end
  end

  // build the tap slices
  logic signed [22:0] product_re [EQ_TAPS];
  logic signed [22:0] product_im [EQ_TAPS];

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    logic signed [TAP_W-1:0] word_re;
    logic signed [TAP_W-1:0] word_im;

    eq_tap #(
      .CENTRE (k == EQ_TAPS / 2)
    ) u_tap (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .tap_write  (tap_write),
      .reload     (reload),
      .sample_re  (line_re[k]),
      .sample_im  (line_im[k]),
      .paired_re  (line_re[k + LMS_OFFSET]),
      .paired_im  (line_im[k + LMS_OFFSET]),
      .error_re   (error_re),
      .error_im   (error_im),
      .mu         (mu),
      .product_re (product_re[k]),
      .product_im (product_im[k]),
      .word_re    (word_re),
      .word_im    (word_im)
    );

    assign words_re[k] = word_re;
    assign words_im[k] = word_im;
  end

  // sum groups of taps
  logic signed [SUM_W-1:0] group_re [GROUPS];
  logic signed [SUM_W-1:0] group_im [GROUPS];

  function automatic logic signed [SUM_W-1:0] partial_sum(
    input logic signed [22:0] products [EQ_TAPS],
    input int                 group
  );
    partial_sum = '0;
    for (int j = 0; j < GROUP_SIZE; j++) begin
      if (group * GROUP_SIZE + j < EQ_TAPS) begin
        partial_sum = partial_sum + SUM_W'(products[group * GROUP_SIZE + j]);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_re[g] <= partial_sum(product_re, g);
      group_im[g] <= partial_sum(product_im, g);
    end
  end

  // add the groups, scale and saturate
  function automatic logic signed [SYMBOL_W-1:0] output_of(
    input logic signed [SUM_W-1:0] groups [GROUPS]
  );
    logic signed [SUM_W-1:0] total;
    logic signed [SUM_W-1:0] scaled;
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + groups[g];
    end
    scaled = total >>> EQ_SHIFT;
    if (scaled > SUM_W'(2 ** (SYMBOL_W - 1) - 1)) begin
      output_of = {1'b0, {(SYMBOL_W-1){1'b1}}};
    end else if (scaled < -SUM_W'(2 ** (SYMBOL_W - 1))) begin
      output_of = {1'b1, {(SYMBOL_W-1){1'b0}}};
    end else begin
      output_of = scaled[SYMBOL_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    z_re <= output_of(group_re);
    z_im <= output_of(group_im);
  end

endmodule
