module luteq_eq_advance (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic frame_advance,
  output logic advance,
  output logic stage_clk
);

  logic stage_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance <= 1'b0;
    end else begin
      advance <= frame_advance;
    end
  end

  // reset keeps the stages clocked, so their valids and history clear
  assign stage_enable = advance | ~reset_n;

  luteq_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

endmodule
