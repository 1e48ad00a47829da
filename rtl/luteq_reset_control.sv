module luteq_reset_control
  import luteq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic partition_reset_n,
  output logic operational,
  output logic operational_next
);

  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES);

  logic                  synchronized_reset_n;
  logic                  reset_n;
  logic [SWEEP_BITS-1:0] sweep_count;

  luteq_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (synchronized_reset_n)
  );

  // registered reset for the partitions and the top units
  always_ff @(posedge clk) begin
    partition_reset_n <= synchronized_reset_n;
  end

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // memory sweep after reset
  assign operational_next = reset_n & (operational | (sweep_count == SWEEP_BITS'(SWEEP_CYCLES - 1)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_count <= '0;
    end else if (!operational) begin
      sweep_count <= sweep_count + SWEEP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    operational <= operational_next;
  end

endmodule
