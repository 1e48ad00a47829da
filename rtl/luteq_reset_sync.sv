module luteq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // plain cells without a clear synchronise both edges of the reset. they are placed
  // by hand so that no gate stands between the stages and the scan swap finds them by name
  logic stage1_n;

  DFFHQNx1_ASAP7_75t_L sync_stage1 (
    .CLK (clk),
    .D   (rst_n_async),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_L sync_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (rst_n_sync)
  );

endmodule
