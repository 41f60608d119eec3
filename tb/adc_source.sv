// ADC lane driver

`ifndef ADC_SOURCE_SV
`define ADC_SOURCE_SV

module adc_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] data
);

  localparam real QUARTER_NS = 0.357;

  logic [15:0] samples [bench_pkg::MAX_SAMPLES];
  int unsigned count = 0;
  int unsigned index = 0;
  bit from_file = 0;
  logic [31:0] seed = 0;
  int offset = 0;

  task automatic load(input string path, input int unsigned lines);
    $readmemh(path, samples, 0, lines - 1);
    count = lines;
    from_file = 1;
  endtask

  task automatic use_random(input logic [31:0] value);
    seed = value;
    offset = 0;
    from_file = 0;
  endtask

  // Move the random stream by whole samples against a source of the same seed.
  task automatic shift_stream(input int samples);
    offset = samples;
  endtask

  function automatic logic [15:0] sample(int unsigned k);
    logic [31:0] word;
    if (from_file) return k < count ? samples[k] : 16'h0000;
    word = bench_pkg::mix(seed ^ 32'(int'(k) + offset));
    return word[15:0];
  endfunction

  // Count from zero again while the reset is low, so that sample 0 meets the
  // first rising edge after the release.
  task automatic present();
    if (!rst_n) begin
      index = 0;
      data = 16'h0000;
    end else begin
      data = sample(index);
      index++;
    end
  endtask

  initial data = 16'h0000;

  // change data a quarter period after each edge
  always begin
    @(negedge clk);
    #(QUARTER_NS * 1ns);
    present();
    @(posedge clk);
    #(QUARTER_NS * 1ns);
    present();
  end

endmodule

`endif
