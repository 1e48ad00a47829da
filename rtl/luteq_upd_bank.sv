module luteq_upd_bank
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS
)(
  input  logic                  clk,
  input  logic                  rst_n,

  // read, applied by the crossbar
  input  logic                  read_enable,
  input  logic [WORD_BITS-1:0]  read_address,

  // operation whose read is under way
  input  logic                  update,
  input  logic                  refresh,
  input  logic                  access,
  input  logic [WORD_BITS-1:0]  address,
  input  logic [ERROR_BITS-1:0] update_error,

  // settings
  input  logic                  access_preload,
  input  logic [STEP_BITS-1:0]  step_next,
  input  logic [MEAN_BITS-1:0]  mean_stage,
  input  logic [HITS_BITS-1:0]  hit_stage,

  // sweep
  input  logic                  sweep_write,
  input  logic [WORD_BITS-1:0]  sweep_word,

  // entry after forwarding, in the write stage
  output logic                  entry_refresh,
  output logic                  entry_access,
  output logic [WORD_BITS-1:0]  entry_address,
  output logic [MEAN_BITS-1:0]  entry_mean,
  output logic [HITS_BITS-1:0]  entry_hits
);

  localparam int ENTRY_BITS = HITS_BITS + MEAN_BITS;
  localparam logic [STEP_BITS-1:0] STEP_RESET = 4'd6;

  // the upper bits of a word are always written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]                 read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]                 write_data;
  logic                        write_enable;
  logic [WORD_BITS-1:0]        write_address;
  logic                        preload;
  logic                        writes;
  logic                        hit_modify;
  logic                        hit_last;
  logic [ENTRY_BITS-1:0]       base;
  logic signed [MEAN_BITS-1:0] error_wide;
  logic [MEAN_BITS-1:0]        target;

  // write stage
  logic                        modify_write;
  logic                        modify_refresh;
  logic                        modify_access;
  logic                        modify_load_stage;
  logic                        modify_select_last;
  logic                        modify_select_base;
  logic [STEP_BITS-1:0]        modify_step;
  logic [WORD_BITS-1:0]        modify_address;
  logic [ENTRY_BITS-1:0]       modify_base;
  logic [MEAN_BITS-1:0]        modify_target;
  logic [MEAN_BITS-1:0]        new_mean;
  logic [HITS_BITS-1:0]        new_hits;

  // last write, kept for forwarding
  logic                        last_write;
  logic [WORD_BITS-1:0]        last_address;
  logic [ENTRY_BITS-1:0]       last_entry;

  luteq_sram_64x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // hazards against the two writes in flight
  assign preload = access & access_preload;
  assign writes = update | preload;
  assign hit_modify = modify_write & (modify_address == address);
  assign hit_last = last_write & (last_address == address);

  // the read missed the write made at its own edge
  assign base = hit_last ? last_entry : read_data[ENTRY_BITS-1:0];

  // u * 2^(15 - step), with the step held in the write stage
  assign error_wide = MEAN_BITS'(signed'(update_error));
  assign target = error_wide <<< (STEP_BITS'(MEAN_FRACTION) - step_next);

  // Every bank keeps its own copy of the step, so that each shifter's selects load one register.
  // load_stage stays set through reset and sweep, which makes the sweep write the zero stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_step <= STEP_RESET;
      modify_write <= 1'b0;
      modify_refresh <= 1'b0;
      modify_access <= 1'b0;
      modify_load_stage <= 1'b1;
      modify_select_last <= 1'b0;
      modify_select_base <= 1'b0;
    end else begin
      modify_step <= step_next;
      modify_write <= writes;
      modify_refresh <= refresh;
      modify_access <= access;
      modify_load_stage <= preload;
      modify_select_last <= ~preload & hit_modify;
      modify_select_base <= ~preload & ~hit_modify;
    end
  end

  always_ff @(posedge clk) begin
    modify_address <= address;
    modify_base <= base;
    modify_target <= target;
  end

  // update arithmetic
  luteq_upd_accumulate u_accumulate (
    .last_mean   (last_entry[MEAN_BITS-1:0]),
    .last_hits   (last_entry[ENTRY_BITS-1:MEAN_BITS]),
    .base_mean   (modify_base[MEAN_BITS-1:0]),
    .base_hits   (modify_base[ENTRY_BITS-1:MEAN_BITS]),
    .select_last (modify_select_last),
    .select_base (modify_select_base),
    .step        (modify_step),
    .target      (modify_target),
    .load_stage  (modify_load_stage),
    .mean_stage  (mean_stage),
    .hit_stage   (hit_stage),
    .mean        (entry_mean),
    .hits        (entry_hits),
    .new_mean    (new_mean),
    .new_hits    (new_hits)
  );

  // bank write
  assign write_enable = modify_write | sweep_write;
  assign write_address = sweep_write ? sweep_word : modify_address;
  assign write_data = {{(64 - ENTRY_BITS){1'b0}}, new_hits, new_mean};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= modify_write;
    end
  end

  always_ff @(posedge clk) begin
    last_address <= modify_address;
    last_entry <= {new_hits, new_mean};
  end

  assign entry_refresh = modify_refresh;
  assign entry_access = modify_access;
  assign entry_address = modify_address;

endmodule
