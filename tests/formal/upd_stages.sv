// The register bus of luteq_upd holds its mean and hit stages at zero in every cycle after one in
// which its reset (the level's core reset) was low. The slice proof of the sweep mutant assumes this
// of its stage inputs (tests/formal/upd_slice_miter.sv, STAGE_RULE); this check proves it of
// luteq_upd_registers for any inputs and any power-up.
module upd_stages
  import luteq_pkg::*;
#(
  // ask for zero stages in the reset cycle itself, where the check must fail
  parameter bit SAME_CYCLE = 1'b0
)(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_request_valid,
  input  logic                             reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0]      reg_request_address,
  input  logic [REG_DATA_BITS-1:0]         reg_request_data,
  input  logic [BANKS-1:0]                 access_taken,
  input  logic [BANKS-1:0]                 access_done,
  input  logic [BANKS-1:0][MEAN_BITS-1:0]  entry_mean,
  input  logic [BANKS-1:0][HITS_BITS-1:0]  entry_hits,
  input  logic [SYMBOLS-1:0]               update_valid,
  input  logic [BANKS-1:0]                 update_taken
);

  localparam int WORD_BITS = PATTERN_BITS - $clog2(BANKS);

  logic                        reg_response_valid;
  logic [REG_DATA_BITS-1:0]    reg_response_data;
  logic [STEP_BITS-1:0]        step_next;
  logic [MEAN_BITS-1:0]        mean_stage;
  logic [HITS_BITS-1:0]        hit_stage;
  logic [BANKS-1:0]            access_select;
  logic                        access_preload;
  logic [WORD_BITS-1:0]        access_word;

  luteq_upd_registers u_registers (
    .clk, .rst_n, .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid, .reg_response_data, .step_next, .mean_stage, .hit_stage, .access_select,
    .access_preload, .access_word, .access_taken, .access_done, .entry_mean, .entry_hits,
    .update_valid, .update_taken
  );

  logic seen = 1'b0;
  logic reset_before;
  always_ff @(posedge clk) begin
    seen <= 1'b1;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (SAME_CYCLE ? !rst_n : (seen && reset_before)) begin
      assert (mean_stage == '0);
      assert (hit_stage == '0);
    end
  end

endmodule
