module luteq_upd_sweep
  import luteq_pkg::*;
#(
  localparam int WORD_BITS = PATTERN_BITS - $clog2(BANKS)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 operating,
  output logic                 sweep_write,
  output logic [WORD_BITS-1:0] sweep_word
);

  localparam int CYCLE_BITS = $clog2(SWEEP_CYCLES);

  logic [CYCLE_BITS-1:0] cycle;

  // cycle count after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      operating <= 1'b0;
    end else if (!operating) begin
      cycle <= cycle + 1'b1;
      operating <= (cycle == CYCLE_BITS'(SWEEP_CYCLES - 1));
    end
  end

  // word s of every bank in cycle s
  assign sweep_write = rst_n & ~operating & (cycle < CYCLE_BITS'(1 << WORD_BITS));
  assign sweep_word = cycle[WORD_BITS-1:0];

endmodule
