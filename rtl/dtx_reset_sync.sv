module dtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // the cells only have QN, so the stages alternate between set and reset
  DFFASRHQNx1_ASAP7_75t_L stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L stage3 (
    .CLK    (clk),
    .D      (second_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
