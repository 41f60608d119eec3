// Capture FIFO array

module capture_fifo (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [31:0] write_word,
  input  logic [2:0]  read_address,
  output logic [31:0] read_word
);

  logic [31:0] words [8];

  // write in the ADC domain
  always_ff @(posedge clk) begin
    if (write_enable) begin
      words[write_address] <= write_word;
    end
  end

  // read from the core domain, only words the core has seen written
  assign read_word = words[read_address];

endmodule
