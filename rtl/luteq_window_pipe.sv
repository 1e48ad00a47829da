module luteq_window_pipe
  import luteq_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                partition_reset_n,

  // window set from the framing
  input  logic [(POST_TAPS+SYMBOLS+PRE_TAPS)*SAMPLE_BITS-1:0] window_set,
  input  logic                                                window_issue,
  input  logic                                                window_apply,

  // frame path to each equalizer
  output logic [EQS-1:0]                                      frame_advance,
  output logic [EQS-1:0]                                      tap_apply,
  output logic [EQS*WINDOW*SAMPLE_BITS-1:0]                   window_data,

  // apply in stage W1, for the configuration engine
  output logic                                                apply_staged
);

  localparam int WINDOW_BITS = WINDOW * SAMPLE_BITS;
  localparam int GROUP_BITS = SLICES * SAMPLE_BITS;

  // the copies are equal, and the south arm's lies nearest the engine
  localparam int ENGINE_COPY = 1;

  // one copy of W1 to W3 for each equalizer, since they feed different edges of the die
  for (genvar q = 0; q < EQS; q++) begin : g_copy
    logic                   reset_n;
    logic                   valid_w1;
    logic                   apply_w1;
    logic                   valid_w2;
    logic                   apply_w2;
    logic [WINDOW_BITS-1:0] window_w1;
    logic [WINDOW_BITS-1:0] window_w2;
    logic [WINDOW_BITS-1:0] window_w3;

    always_ff @(posedge clk) begin
      reset_n <= partition_reset_n;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_w1 <= 1'b0;
        apply_w1 <= 1'b0;
        window_w1 <= '0;
        valid_w2 <= 1'b0;
        apply_w2 <= 1'b0;
        window_w2 <= '0;
        window_w3 <= '0;
      end else begin
        valid_w1 <= window_issue;
        apply_w1 <= window_apply;
        window_w1 <= window_set[q*GROUP_BITS +: WINDOW_BITS];
        valid_w2 <= valid_w1;
        apply_w2 <= apply_w1;
        window_w2 <= window_w1;
        window_w3 <= window_w2;
      end
    end

    // the apply goes with the advance, so the equalizer can register it for the copy at the window's edge
    assign frame_advance[q] = valid_w2;
    assign tap_apply[q] = apply_w2;
    assign window_data[q*WINDOW_BITS +: WINDOW_BITS] = window_w3;

    if (q == ENGINE_COPY) begin : g_engine
      assign apply_staged = apply_w1;
    end
  end

endmodule
