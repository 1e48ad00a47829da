// One bank slice of luteq_upd for the mutant proofs: the registered reset, the memory sweep, and one
// bank's crossbar and bank with its register file, wired as rtl/luteq_upd.sv wires them. Every other
// signal that the slice takes from the level is an input here. The formal make include renames the
// modules of a mutated copy of the RTL, this file among them, to mutant_*.
module luteq_upd_slice
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int SYMBOL_BITS = $clog2(SYMBOLS)
)(
  input  logic                               clk,
  input  logic                               rst_n,
  // from the bank's arbiter
  input  logic                               take_update,
  input  logic                               take_refresh,
  input  logic                               take_access,
  input  logic [SYMBOL_BITS-1:0]             winner,
  // from the input registers
  input  logic [SYMBOLS-1:0][WORD_BITS-1:0]  word,
  input  logic [SYMBOLS-1:0][ERROR_BITS-1:0] error,
  // from the refresh sequencer and the register bus
  input  logic [WORD_BITS-1:0]               refresh_word,
  input  logic [WORD_BITS-1:0]               access_word,
  input  logic                               access_preload,
  input  logic [STEP_BITS-1:0]               step_next,
  input  logic [MEAN_BITS-1:0]               mean_stage,
  input  logic [HITS_BITS-1:0]               hit_stage,
  // to the rest of the level
  output logic                               core_rst_n,
  output logic                               entry_refresh,
  output logic                               entry_access,
  output logic [WORD_BITS-1:0]               entry_address,
  output logic [MEAN_BITS-1:0]               entry_mean,
  output logic [HITS_BITS-1:0]               entry_hits
);

  logic                  rst_n_q;
  logic                  operating;
  logic                  sweep_write;
  logic [WORD_BITS-1:0]  sweep_word;
  logic                  read_enable;
  logic [WORD_BITS-1:0]  read_address;
  logic                  update;
  logic                  refresh;
  logic                  access;
  logic [WORD_BITS-1:0]  address;
  logic [ERROR_BITS-1:0] granted_error;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  luteq_upd_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .operating   (operating),
    .sweep_write (sweep_write),
    .sweep_word  (sweep_word)
  );

  assign core_rst_n = rst_n_q & operating;

  luteq_upd_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .take_update  (take_update),
    .take_refresh (take_refresh),
    .take_access  (take_access),
    .winner       (winner),
    .word         (word),
    .error        (error),
    .refresh_word (refresh_word),
    .access_word  (access_word),
    .read_enable  (read_enable),
    .read_address (read_address),
    .update       (update),
    .refresh      (refresh),
    .access       (access),
    .address      (address),
    .update_error (granted_error)
  );

  luteq_upd_bank u_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .update         (update),
    .refresh        (refresh),
    .access         (access),
    .address        (address),
    .update_error   (granted_error),
    .access_preload (access_preload),
    .step_next      (step_next),
    .mean_stage     (mean_stage),
    .hit_stage      (hit_stage),
    .sweep_write    (sweep_write),
    .sweep_word     (sweep_word),
    .entry_refresh  (entry_refresh),
    .entry_access   (entry_access),
    .entry_address  (entry_address),
    .entry_mean     (entry_mean),
    .entry_hits     (entry_hits)
  );

endmodule
