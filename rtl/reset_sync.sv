// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_qn;
  logic stage2_qn;
  logic reset_now;
  logic delay1;
  logic delay2;

  // assert asynchronously, release on the second clock edge
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (stage2_qn),
    .D      (stage1_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // the tester drives the reset pin directly in test mode
  assign reset_now = test_mode ? ~rst_n : stage2_qn;

  // two plain flops, so that assertion also reaches the domain on a clock edge
  always_ff @(posedge clk) begin
    delay1 <= reset_now;
    delay2 <= delay1;
  end

  assign rst = delay2;

endmodule
