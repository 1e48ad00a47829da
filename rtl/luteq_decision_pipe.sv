module luteq_decision_pipe
  import luteq_pkg::*;
(
  input  logic                   clk,
  input  logic                   partition_reset_n,

  // decisions of the four equalizers
  input  logic [2*SYMBOLS-1:0]   group_data,
  input  logic                   group_valid,

  // decisions to the FEC
  output logic [2*SYMBOLS-1:0]   decision_data,
  output logic                   decision_valid
);

  localparam int GROUP_BITS = 2 * SLICES;

  logic reset_n;
  logic valid_d1;

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // stage D1 beside each equalizer, stage D2 at the output
  for (genvar q = 0; q < EQS; q++) begin : g_group
    logic [GROUP_BITS-1:0] group_d1;
    logic [GROUP_BITS-1:0] group_d2;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_d1 <= '0;
        group_d2 <= '0;
      end else begin
        group_d1 <= group_data[q*GROUP_BITS +: GROUP_BITS];
        group_d2 <= group_d1;
      end
    end

    assign decision_data[q*GROUP_BITS +: GROUP_BITS] = group_d2;
  end

  // the incoming reset is the local one a cycle early, so the output valid
  // falls in the first cycle of reset without a gate behind its flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_d1 <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      valid_d1 <= group_valid;
      decision_valid <= valid_d1 & partition_reset_n;
    end
  end

endmodule
