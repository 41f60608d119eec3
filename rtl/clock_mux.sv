// Test clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in both modes, so the select never switches under a running clock
  assign clk_out = test_mode ? clk_scan : clk_func;

endmodule
