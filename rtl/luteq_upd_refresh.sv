module luteq_upd_refresh
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int LEVEL_BITS = MEAN_BITS - MEAN_FRACTION + 1,
  localparam int COPY_WORD_BITS = PATTERN_BITS - 3,
  localparam int COPY_DATA_BITS = 8 * CORRECTION_BITS
)(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // sequencer
  output logic [BANKS-1:0]                     refresh_select,
  output logic [WORD_BITS-1:0]                 refresh_word,

  // entries in the write stage, mean bits 23:14
  input  logic [BANKS-1:0]                     entry_refresh,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      entry_address,
  input  logic [BANKS-1:0][LEVEL_BITS-1:0]     entry_level,

  // copy word
  output logic                                 send,
  output logic [COPY_WORD_BITS-1:0]            send_address,
  output logic [COPY_DATA_BITS-1:0]            send_data
);

  localparam int SLOT_BITS = 3;
  localparam int WIDE_BITS = LEVEL_BITS + 1;
  localparam logic signed [WIDE_BITS-1:0] HALF = 1;
  localparam logic signed [WIDE_BITS-1:0] CORRECTION_MAX = 127;
  localparam logic signed [WIDE_BITS-1:0] CORRECTION_MIN = -128;

  logic [PATTERN_BITS-1:0]             pattern;
  logic [LEVEL_BITS-1:0]               selected_level;
  logic [WORD_BITS-1:0]                selected_word;
  logic [BANK_BITS-1:0]                selected_bank;
  logic                                ready;
  logic [LEVEL_BITS-1:0]               level;
  logic [PATTERN_BITS-1:0]             level_pattern;
  logic signed [WIDE_BITS-1:0]         level_wide;
  logic signed [WIDE_BITS-1:0]         rounded;
  logic signed [WIDE_BITS-1:0]         negated;
  logic [CORRECTION_BITS-1:0]          correction;
  logic [COPY_DATA_BITS-CORRECTION_BITS-1:0] assembly;

  // one pattern a cycle from cycle 128, with its bank also kept one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern <= '0;
      refresh_select <= BANKS'(1);
    end else begin
      pattern <= pattern + 1'b1;
      refresh_select <= {refresh_select[BANKS-2:0], refresh_select[BANKS-1]};
    end
  end

  always_ff @(posedge clk) begin
    refresh_word <= pattern[PATTERN_BITS-1:BANK_BITS];
  end

  // entry of the refresh in the write stage, with its pattern
  always_comb begin
    selected_level = '0;
    selected_word = '0;
    selected_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_level = selected_level | ({LEVEL_BITS{entry_refresh[b]}} & entry_level[b]);
      selected_word = selected_word | ({WORD_BITS{entry_refresh[b]}} & entry_address[b]);
      selected_bank = selected_bank | ({BANK_BITS{entry_refresh[b]}} & BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= |entry_refresh;
    end
  end

  always_ff @(posedge clk) begin
    level <= selected_level;
    level_pattern <= {selected_word, selected_bank};
  end

  // sat8(-((m + 2^14) >>> 15)), where (m + 2^14) >>> 15 = ((m >>> 14) + 1) >>> 1
  assign level_wide = WIDE_BITS'(signed'(level));
  assign rounded = (level_wide + HALF) >>> 1;
  assign negated = -rounded;

  always_comb begin
    if (negated > CORRECTION_MAX) begin
      correction = CORRECTION_MAX[CORRECTION_BITS-1:0];
    end else if (negated < CORRECTION_MIN) begin
      correction = CORRECTION_MIN[CORRECTION_BITS-1:0];
    end else begin
      correction = negated[CORRECTION_BITS-1:0];
    end
  end

  // a byte every cycle, in pattern order, so the first seven of a word are shifted in
  always_ff @(posedge clk) begin
    assembly <= {correction, assembly[COPY_DATA_BITS-CORRECTION_BITS-1:CORRECTION_BITS]};
  end

  assign send = ready & (&level_pattern[SLOT_BITS-1:0]);
  assign send_address = level_pattern[PATTERN_BITS-1:SLOT_BITS];
  assign send_data = {correction, assembly};

endmodule
