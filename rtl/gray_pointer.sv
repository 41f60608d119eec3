// Gray-coded FIFO pointer

module gray_pointer (
  input  logic       clk,
  input  logic       clear,
  input  logic       step,
  output logic [3:0] gray,
  output logic [2:0] address
);

  logic [3:0] binary;
  logic [3:0] binary_next;

  // Gray and binary agree in the top bit, so only the lower three binary bits are kept.
  assign binary = {gray[3], address};
  assign binary_next = binary + 4'd1;

  // Keep the binary address beside the Gray code. The read mux select then starts at a
  // flop, and the crossing still leaves straight from the Gray register.
  always_ff @(posedge clk) begin
    if (clear) begin
      gray <= 4'd0;
      address <= 3'd0;
    end else if (step) begin
      gray <= binary_next ^ (binary_next >> 1);
      address <= binary_next[2:0];
    end
  end

endmodule
