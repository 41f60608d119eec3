// Memory bus pipe

module mbus_pipe
  import demod_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [MBUS_W-1:0] d,
  output logic [MBUS_W-1:0] q
);

  logic [MBUS_W-1:0] stage1;
  logic [MBUS_W-1:0] stage2;

  // both stages clear in reset, so no word taken during it leaves later
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2 & {MBUS_W{~rst}};

endmodule
