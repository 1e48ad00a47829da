// Miter of one bank slice of luteq_upd (tests/formal/luteq_upd_slice.sv) against the same slice of a
// mutated copy of the RTL, for a proof by induction. Both start from one power-up (every register and
// memory word alike in both slices), rst_n is low in the first two cycles, and every input is free
// after that, later resets included; where STAGE_RULE is set, the stages are zero in each cycle after
// one in which the core was held in reset, as the register bus holds them (luteq_upd_registers, proved
// by tests/formal/upd_stages.sv).
// The claim, asserted at every cycle: the core reset and the entry's operation and address are equal in
// both slices, and its mean and hits are equal in every cycle in which the entry goes to the register
// bus or the refresh sequencer. The other assertions are the induction's invariant: every register and
// memory word is equal in both slices, except the read data, the base and the last entry, for which it
// says when they are equal, and, where SWEEP_LATE is set, the memory words during the sweep.
module upd_slice_miter
  import luteq_pkg::*;
#(
  // the mutant's sweep writes each word 64 cycles after the original's
  parameter bit SWEEP_LATE = 1'b0,
  // the stages are zero after a cycle of core reset
  parameter bit STAGE_RULE = 1'b0,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int SYMBOL_BITS = $clog2(SYMBOLS),
  localparam int WORDS = 1 << WORD_BITS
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
  input  logic [HITS_BITS-1:0]               hit_stage
);

  logic                 o_core_rst_n, m_core_rst_n;
  logic                 o_entry_refresh, m_entry_refresh;
  logic                 o_entry_access, m_entry_access;
  logic [WORD_BITS-1:0] o_entry_address, m_entry_address;
  logic [MEAN_BITS-1:0] o_entry_mean, m_entry_mean;
  logic [HITS_BITS-1:0] o_entry_hits, m_entry_hits;

  luteq_upd_slice o (
    .clk, .rst_n, .take_update, .take_refresh, .take_access, .winner, .word, .error, .refresh_word,
    .access_word, .access_preload, .step_next, .mean_stage, .hit_stage,
    .core_rst_n(o_core_rst_n), .entry_refresh(o_entry_refresh), .entry_access(o_entry_access),
    .entry_address(o_entry_address), .entry_mean(o_entry_mean), .entry_hits(o_entry_hits)
  );

  mutant_luteq_upd_slice m (
    .clk, .rst_n, .take_update, .take_refresh, .take_access, .winner, .word, .error, .refresh_word,
    .access_word, .access_preload, .step_next, .mean_stage, .hit_stage,
    .core_rst_n(m_core_rst_n), .entry_refresh(m_entry_refresh), .entry_access(m_entry_access),
    .entry_address(m_entry_address), .entry_mean(m_entry_mean), .entry_hits(m_entry_hits)
  );

  // cycles since power-up, held at 2, and the core reset of the last cycle
  logic [1:0] age = 2'd0;
  logic       core_reset_before;
  always_ff @(posedge clk) begin
    if (!age[1]) begin
      age <= age + 2'd1;
    end
    core_reset_before <= !o_core_rst_n;
  end

  logic start;
  logic settled;
  assign start = (age == 2'd0);
  assign settled = age[1];

  // a reset of two cycles at power-up, and the stages as the register bus gives them
  always_comb begin
    if (!age[1]) begin
      assume (!rst_n);
    end
    if (STAGE_RULE && !start && core_reset_before) begin
      assume (mean_stage == '0);
      assume (hit_stage == '0);
    end
  end

// one power-up for both slices, and equal ever after
`define SAME(path) if (start) assume (o.path == m.path); else assert (o.path == m.path);
// one power-up for both slices, and equal where the condition holds
`define PARTED(path, condition) if (start) assume (o.path == m.path); else if (condition) assert (o.path == m.path);

  logic in_flight;
  logic writes_entry;
  logic entry_used;
  assign in_flight = o.update | o.refresh | o.access;
  assign writes_entry = o.u_bank.modify_write | o.u_bank.modify_refresh | o.u_bank.modify_access;
  assign entry_used = o_entry_refresh | o_entry_access;

  always_comb begin
    // the claim at the slice's outputs
    if (!start) begin
      assert (o_core_rst_n == m_core_rst_n);
      assert (o_entry_refresh == m_entry_refresh);
      assert (o_entry_access == m_entry_access);
      assert (o_entry_address == m_entry_address);
      if (entry_used) begin
        assert (o_entry_mean == m_entry_mean);
        assert (o_entry_hits == m_entry_hits);
      end
    end
    // registers
    `SAME(rst_n_q)
    `SAME(u_sweep.cycle)
    `SAME(u_sweep.operating)
    `SAME(u_crossbar.update)
    `SAME(u_crossbar.refresh)
    `SAME(u_crossbar.access)
    `SAME(u_crossbar.address)
    `SAME(u_crossbar.update_error)
    `SAME(u_bank.modify_step)
    `SAME(u_bank.modify_write)
    `SAME(u_bank.modify_refresh)
    `SAME(u_bank.modify_access)
    `SAME(u_bank.modify_load_stage)
    `SAME(u_bank.modify_select_last)
    `SAME(u_bank.modify_select_base)
    `SAME(u_bank.modify_address)
    `SAME(u_bank.modify_target)
    `SAME(u_bank.last_write)
    `SAME(u_bank.last_address)
    // read data counts only while its operation is in flight, the base only in the write stage of
    // an operation that selects it, and the last entry only after a write
    `PARTED(u_bank.u_ram.u_macro.rdata_out, in_flight)
    `PARTED(u_bank.modify_base, o.u_bank.modify_select_base && writes_entry)
    `PARTED(u_bank.last_entry, o.u_bank.last_write)
    // the first cycle after power-up is in reset
    if (age == 2'd1) begin
      assert (!o.rst_n_q);
    end
    // forwarding from the last entry follows a write
    if (!start) begin
      assert (!o.u_bank.modify_select_last || o.u_bank.last_write);
    end
    // through the sweep the write stage holds its reset values
    if (settled && !o.u_sweep.operating) begin
      assert (!o.u_bank.modify_write);
      assert (!o.u_bank.modify_refresh);
      assert (!o.u_bank.modify_access);
      assert (o.u_bank.modify_load_stage);
      assert (!o.u_bank.modify_select_last);
      assert (!o.u_bank.modify_select_base);
    end
  end

  for (genvar a = 0; a < WORDS; a++) begin : g_word
    always_comb begin
      if (!SWEEP_LATE) begin
        `SAME(u_bank.u_ram.u_macro.memory[a])
      end else if (start) begin
        assume (o.u_bank.u_ram.u_macro.memory[a] == m.u_bank.u_ram.u_macro.memory[a]);
      end else if (settled) begin
        // once the sweep has ended both hold the same words; within it, each word is zero from the
        // cycle after its write, cycle a in the original and cycle 64 + a in the mutant
        if (o.u_sweep.operating) begin
          assert (o.u_bank.u_ram.u_macro.memory[a] == m.u_bank.u_ram.u_macro.memory[a]);
        end else begin
          if (o.u_sweep.cycle > 7'(a)) begin
            assert (o.u_bank.u_ram.u_macro.memory[a] == '0);
          end
          if (o.u_sweep.cycle > 7'(WORDS + a)) begin
            assert (m.u_bank.u_ram.u_macro.memory[a] == '0);
          end
        end
      end
    end
  end

`undef SAME
`undef PARTED

endmodule
