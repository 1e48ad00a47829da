module luteq_upd_refresh_port
  import luteq_pkg::*;
#(
  localparam int COPY_WORD_BITS = PATTERN_BITS - 3,
  localparam int COPY_DATA_BITS = 8 * CORRECTION_BITS
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      send,
  input  logic [COPY_WORD_BITS-1:0] send_address,
  input  logic [COPY_DATA_BITS-1:0] send_data,
  output logic                      refresh_valid,
  output logic [COPY_WORD_BITS-1:0] refresh_address,
  output logic [COPY_DATA_BITS-1:0] refresh_data
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= send;
    end
  end

  // word and address load only when a word is sent, which keeps the lines to the equalizer quiet
  luteq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    refresh_address <= send_address;
    refresh_data <= send_data;
  end

endmodule
