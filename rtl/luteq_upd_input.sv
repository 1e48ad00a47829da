module luteq_upd_input
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS
)(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [SLICES-1:0]                       update_valid,
  input  logic [SLICES-1:0][PATTERN_BITS-1:0]     update_pattern,
  input  logic [SLICES-1:0][ERROR_BITS-1:0]       update_error,
  output logic [SLICES-1:0]                       valid,
  output logic [SLICES-1:0][BANKS-1:0]            request,
  output logic [SLICES-1:0][WORD_BITS-1:0]        word,
  output logic [SLICES-1:0][ERROR_BITS-1:0]       error
);

  logic [SLICES-1:0][WORD_BITS-1:0]  word_held;
  logic [SLICES-1:0][ERROR_BITS-1:0] error_held;

  // Updates as they arrive. The bank is decoded ahead of the register, where the port leaves time,
  // so that each request runs to its own arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      request <= '0;
    end else begin
      valid <= update_valid;
      for (int s = 0; s < SLICES; s++) begin
        request[s] <= {BANKS{update_valid[s]}} & (BANKS'(1) << update_pattern[s][BANK_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      word_held[s] <= update_pattern[s][PATTERN_BITS-1:BANK_BITS];
    end
    error_held <= update_error;
  end

  // word and error a cycle later, when the crossbar selects them
  always_ff @(posedge clk) begin
    word <= word_held;
    error <= error_held;
  end

endmodule
