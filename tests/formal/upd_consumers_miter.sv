// The two readers of a bank's entry in luteq_upd, the register bus (u_registers) and the refresh
// sequencer (u_refresh), read its mean and hits only in cycles in which the entry goes to them. Two
// copies of both, from one power-up, take the same inputs, except that each bank's mean and hits
// may differ between the copies in every cycle in which that bank's entry goes neither to the
// register bus (entry_access) nor to the refresh sequencer (entry_refresh). The claim, asserted at
// every cycle: every output of both modules is equal in the copies. The other assertions are the
// induction's invariant, every register equal. The refresh sequencer takes bits 23:14 of the mean, as
// rtl/luteq_upd.sv wires them.
module upd_consumers_miter
  import luteq_pkg::*;
#(
  // the readers whose condition lets the entries differ: 1 the register bus, 2 the refresh
  // sequencer; the proof asks for both, and with 1 alone it must fail
  parameter logic [1:0] READERS = 2'b11,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int LEVEL_BITS = MEAN_BITS - MEAN_FRACTION + 1,
  localparam int COPY_WORD_BITS = PATTERN_BITS - 3,
  localparam int COPY_DATA_BITS = 8 * CORRECTION_BITS
)(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_request_valid,
  input  logic                             reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0]      reg_request_address,
  input  logic [REG_DATA_BITS-1:0]         reg_request_data,
  input  logic [BANKS-1:0]                 access_taken,
  input  logic [BANKS-1:0]                 entry_access,
  input  logic [BANKS-1:0]                 entry_refresh,
  input  logic [BANKS-1:0][WORD_BITS-1:0]  entry_address,
  input  logic [BANKS-1:0][MEAN_BITS-1:0]  a_entry_mean,
  input  logic [BANKS-1:0][HITS_BITS-1:0]  a_entry_hits,
  input  logic [BANKS-1:0][MEAN_BITS-1:0]  b_entry_mean,
  input  logic [BANKS-1:0][HITS_BITS-1:0]  b_entry_hits,
  input  logic [SYMBOLS-1:0]               update_valid,
  input  logic [BANKS-1:0]                 update_taken
);

  logic                                a_reg_response_valid, b_reg_response_valid;
  logic [REG_DATA_BITS-1:0]            a_reg_response_data, b_reg_response_data;
  logic [STEP_BITS-1:0]                a_step_next, b_step_next;
  logic [MEAN_BITS-1:0]                a_mean_stage, b_mean_stage;
  logic [HITS_BITS-1:0]                a_hit_stage, b_hit_stage;
  logic [BANKS-1:0]                    a_access_select, b_access_select;
  logic                                a_access_preload, b_access_preload;
  logic [WORD_BITS-1:0]                a_access_word, b_access_word;
  logic [BANKS-1:0]                    a_refresh_select, b_refresh_select;
  logic [WORD_BITS-1:0]                a_refresh_word, b_refresh_word;
  logic                                a_send, b_send;
  logic [COPY_WORD_BITS-1:0]           a_send_address, b_send_address;
  logic [COPY_DATA_BITS-1:0]           a_send_data, b_send_data;
  logic [BANKS-1:0][LEVEL_BITS-1:0]    a_entry_level, b_entry_level;

  for (genvar k = 0; k < BANKS; k++) begin : g_level
    assign a_entry_level[k] = a_entry_mean[k][MEAN_BITS-1:MEAN_FRACTION-1];
    assign b_entry_level[k] = b_entry_mean[k][MEAN_BITS-1:MEAN_FRACTION-1];
  end

  luteq_upd_registers a_registers (
    .clk, .rst_n, .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid(a_reg_response_valid), .reg_response_data(a_reg_response_data),
    .step_next(a_step_next), .mean_stage(a_mean_stage), .hit_stage(a_hit_stage),
    .access_select(a_access_select), .access_preload(a_access_preload), .access_word(a_access_word),
    .access_taken, .access_done(entry_access), .entry_mean(a_entry_mean), .entry_hits(a_entry_hits),
    .update_valid, .update_taken
  );

  luteq_upd_registers b_registers (
    .clk, .rst_n, .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid(b_reg_response_valid), .reg_response_data(b_reg_response_data),
    .step_next(b_step_next), .mean_stage(b_mean_stage), .hit_stage(b_hit_stage),
    .access_select(b_access_select), .access_preload(b_access_preload), .access_word(b_access_word),
    .access_taken, .access_done(entry_access), .entry_mean(b_entry_mean), .entry_hits(b_entry_hits),
    .update_valid, .update_taken
  );

  luteq_upd_refresh a_refresh (
    .clk, .rst_n, .refresh_select(a_refresh_select), .refresh_word(a_refresh_word), .entry_refresh,
    .entry_address, .entry_level(a_entry_level), .send(a_send), .send_address(a_send_address),
    .send_data(a_send_data)
  );

  luteq_upd_refresh b_refresh (
    .clk, .rst_n, .refresh_select(b_refresh_select), .refresh_word(b_refresh_word), .entry_refresh,
    .entry_address, .entry_level(b_entry_level), .send(b_send), .send_address(b_send_address),
    .send_data(b_send_data)
  );

  logic start = 1'b1;
  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  // the entries differ only where neither reader takes them
  for (genvar k = 0; k < BANKS; k++) begin : g_entry
    always_comb begin
      if ((READERS[0] && entry_access[k]) || (READERS[1] && entry_refresh[k])) begin
        assume (a_entry_mean[k] == b_entry_mean[k]);
        assume (a_entry_hits[k] == b_entry_hits[k]);
      end
    end
  end

`define SAME(path) if (start) assume (a_``path == b_``path); else assert (a_``path == b_``path);

  always_comb begin
    // outputs
    `SAME(reg_response_valid)
    `SAME(reg_response_data)
    `SAME(step_next)
    `SAME(mean_stage)
    `SAME(hit_stage)
    `SAME(access_select)
    `SAME(access_preload)
    `SAME(access_word)
    `SAME(refresh_select)
    `SAME(refresh_word)
    `SAME(send)
    `SAME(send_address)
    `SAME(send_data)
    // registers
    `SAME(registers.request_valid)
    `SAME(registers.request_write)
    `SAME(registers.request_address)
    `SAME(registers.request_data)
    `SAME(registers.step)
    `SAME(registers.dropped)
    `SAME(registers.dropped_total)
    `SAME(refresh.pattern)
    `SAME(refresh.ready)
    `SAME(refresh.level)
    `SAME(refresh.level_pattern)
    `SAME(refresh.assembly)
  end

`undef SAME

endmodule
