// ADC lane driver

`ifndef ADC_SOURCE_SV
`define ADC_SOURCE_SV

module adc_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] data
);

  localparam real QUARTER_NS = 0.357;
  localparam real TWO_PI = 2.0 * 3.14159265358979323846;

  typedef enum {FROM_FILE, RANDOM, CONSTANT, TONE} source_t;

  logic [15:0] samples [bench_pkg::MAX_SAMPLES];
  int unsigned count = 0;
  int unsigned index = 0;
  source_t source = RANDOM;
  logic [31:0] seed = 0;
  int offset = 0;
  logic [15:0] constant = '0;

  // tone, with the step N + R/Q that brings it to 0 Hz
  int unsigned edges = 0;
  int tone_amplitude = 0;
  longint tone_numerator = 0;
  longint tone_denominator = 1;

  task automatic load(input string path, input int unsigned lines);
    $readmemh(path, samples, 0, lines - 1);
    count = lines;
    source = FROM_FILE;
  endtask

  task automatic use_random(input logic [31:0] value);
    seed = value;
    offset = 0;
    source = RANDOM;
  endtask

  task automatic use_constant(input logic [15:0] value);
    constant = value;
    source = CONSTANT;
  endtask

  // x[k] = round(C e^(-j 2 pi 2 S k / 65536)) with S = N + R/Q and k the ADC
  // sample since time zero. The ADC samples through its own reset, so a
  // restart keeps the tone's phase tied to time.
  task automatic use_tone(input int amplitude, input int step, input int remainder, input int denominator);
    tone_amplitude = amplitude;
    tone_denominator = longint'(denominator);
    tone_numerator = 2 * (longint'(step) * longint'(denominator) + longint'(remainder));
    source = TONE;
  endtask

  // Move the random stream by whole samples against a source of the same seed.
  task automatic shift_stream(input int samples);
    offset = samples;
  endtask

  function automatic logic [15:0] tone_sample(int unsigned k);
    longint turn;
    real angle;
    int re;
    int im;
    turn = 65536 * tone_denominator;
    angle = -TWO_PI * real'((tone_numerator * longint'(k)) % turn) / real'(turn);
    re = bench_pkg::nearest(real'(tone_amplitude) * $cos(angle));
    im = bench_pkg::nearest(real'(tone_amplitude) * $sin(angle));
    return {8'(re), 8'(im)};
  endfunction

  function automatic logic [15:0] sample(int unsigned k);
    logic [31:0] word;
    case (source)
      FROM_FILE: return k < count ? samples[k] : 16'h0000;
      CONSTANT: return constant;
      default: begin
        word = bench_pkg::mix(seed ^ 32'(int'(k) + offset));
        return word[15:0];
      end
    endcase
  endfunction

  // Count from zero again while the reset is low, so that sample 0 meets the
  // first rising edge after the release. A tone counts every edge instead.
  task automatic present();
    if (source == TONE) begin
      data = tone_sample(edges);
    end else if (!rst_n) begin
      index = 0;
      data = 16'h0000;
    end else begin
      data = sample(index);
      index++;
    end
    edges++;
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
