// The bank slice of tests/formal/luteq_upd_slice.sv with its mean and hits shown only in the cycles in
// which a reader takes the entry (entry_refresh or entry_access) and zero otherwise, so that the slice's
// claim in the mutant proofs is a plain equivalence at this module's ports, for the equivalence jobs of
// tools/mutants.mk.
module luteq_upd_slice_masked
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int SYMBOL_BITS = $clog2(SYMBOLS)
)(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               take_update,
  input  logic                               take_refresh,
  input  logic                               take_access,
  input  logic [SYMBOL_BITS-1:0]             winner,
  input  logic [SYMBOLS-1:0][WORD_BITS-1:0]  word,
  input  logic [SYMBOLS-1:0][ERROR_BITS-1:0] error,
  input  logic [WORD_BITS-1:0]               refresh_word,
  input  logic [WORD_BITS-1:0]               access_word,
  input  logic                               access_preload,
  input  logic [STEP_BITS-1:0]               step_next,
  input  logic [MEAN_BITS-1:0]               mean_stage,
  input  logic [HITS_BITS-1:0]               hit_stage,
  output logic                               core_rst_n,
  output logic                               entry_refresh,
  output logic                               entry_access,
  output logic [WORD_BITS-1:0]               entry_address,
  output logic [MEAN_BITS-1:0]               entry_mean,
  output logic [HITS_BITS-1:0]               entry_hits
);

  logic [MEAN_BITS-1:0] mean;
  logic [HITS_BITS-1:0] hits;

  luteq_upd_slice u_slice (
    .clk, .rst_n, .take_update, .take_refresh, .take_access, .winner, .word, .error, .refresh_word,
    .access_word, .access_preload, .step_next, .mean_stage, .hit_stage, .core_rst_n, .entry_refresh,
    .entry_access, .entry_address, .entry_mean(mean), .entry_hits(hits)
  );

  assign entry_mean = {MEAN_BITS{entry_refresh | entry_access}} & mean;
  assign entry_hits = {HITS_BITS{entry_refresh | entry_access}} & hits;

endmodule

// The masked slice with its stage inputs held at zero in each cycle after one in which the core was in
// reset, as the register bus holds them (tests/formal/upd_stages.sv proves it of luteq_upd_registers):
// for the sweep mutant, whose slice writes the stages at other cycles.
module luteq_upd_slice_staged
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int SYMBOL_BITS = $clog2(SYMBOLS)
)(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               take_update,
  input  logic                               take_refresh,
  input  logic                               take_access,
  input  logic [SYMBOL_BITS-1:0]             winner,
  input  logic [SYMBOLS-1:0][WORD_BITS-1:0]  word,
  input  logic [SYMBOLS-1:0][ERROR_BITS-1:0] error,
  input  logic [WORD_BITS-1:0]               refresh_word,
  input  logic [WORD_BITS-1:0]               access_word,
  input  logic                               access_preload,
  input  logic [STEP_BITS-1:0]               step_next,
  input  logic [MEAN_BITS-1:0]               mean_stage,
  input  logic [HITS_BITS-1:0]               hit_stage,
  output logic                               core_rst_n,
  output logic                               entry_refresh,
  output logic                               entry_access,
  output logic [WORD_BITS-1:0]               entry_address,
  output logic [MEAN_BITS-1:0]               entry_mean,
  output logic [HITS_BITS-1:0]               entry_hits
);

  logic core_reset_before;

  always_ff @(posedge clk) begin
    core_reset_before <= !core_rst_n;
  end

  luteq_upd_slice_masked u_masked (
    .clk, .rst_n, .take_update, .take_refresh, .take_access, .winner, .word, .error, .refresh_word,
    .access_word, .access_preload, .step_next,
    .mean_stage(core_reset_before ? '0 : mean_stage), .hit_stage(core_reset_before ? '0 : hit_stage),
    .core_rst_n, .entry_refresh, .entry_access, .entry_address, .entry_mean, .entry_hits
  );

endmodule
