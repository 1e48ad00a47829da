module luteq_upd_crossbar
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS,
  localparam int SYMBOL_BITS = $clog2(SYMBOLS)
)(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                take_update,
  input  logic                                take_refresh,
  input  logic                                take_access,
  input  logic [SYMBOL_BITS-1:0]              winner,
  input  logic [SYMBOLS-1:0][WORD_BITS-1:0]   word,
  input  logic [SYMBOLS-1:0][ERROR_BITS-1:0]  error,
  input  logic [WORD_BITS-1:0]                refresh_word,
  input  logic [WORD_BITS-1:0]                access_word,
  output logic                                read_enable,
  output logic [WORD_BITS-1:0]                read_address,
  output logic                                update,
  output logic                                refresh,
  output logic                                access,
  output logic [WORD_BITS-1:0]                address,
  output logic [ERROR_BITS-1:0]               update_error
);

  logic [WORD_BITS-1:0]  granted_word;
  logic [ERROR_BITS-1:0] granted_error;

  // bank read
  assign read_enable = take_update | take_refresh | take_access;

  // one-hot select of the granted symbol
  always_comb begin
    granted_word = '0;
    granted_error = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      granted_word = granted_word | ({WORD_BITS{winner == SYMBOL_BITS'(i)}} & word[i]);
      granted_error = granted_error | ({ERROR_BITS{winner == SYMBOL_BITS'(i)}} & error[i]);
    end
  end

  always_comb begin
    if (take_update) begin
      read_address = granted_word;
    end else if (take_refresh) begin
      read_address = refresh_word;
    end else begin
      read_address = access_word;
    end
  end

  // operation with its word, while the read is under way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      refresh <= 1'b0;
      access <= 1'b0;
    end else begin
      update <= take_update;
      refresh <= take_refresh;
      access <= take_access;
    end
  end

  always_ff @(posedge clk) begin
    address <= read_address;
    update_error <= granted_error;
  end

endmodule
