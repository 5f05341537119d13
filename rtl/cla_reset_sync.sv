// Reset synchronizer: asynchronous assertion, release on the second clk edge
module cla_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage_n;

  // The cells have only a QN output, so each stage inverts. The first stage is reset to QN = 1 and the second is set
  // to QN = 0, which keeps the chain free of inverters between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (second_stage_n)
  );

  // scan controls the reset directly
  assign sync_reset_n = test_mode ? async_reset_n : second_stage_n;

endmodule
