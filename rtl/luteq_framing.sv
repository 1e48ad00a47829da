module luteq_framing
  import luteq_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   partition_reset_n,
  input  logic                                                   scan_en,
  input  logic                                                   operational,

  // samples from timing recovery
  input  logic [SYMBOLS*SAMPLE_BITS-1:0]                         sample_data,
  input  logic                                                   sample_valid,

  // window set of the current frame, x(-POST_TAPS) in the low byte
  output logic [(POST_TAPS+SYMBOLS+PRE_TAPS)*SAMPLE_BITS-1:0]    window_set,
  output logic                                                   window_issue,
  output logic                                                   window_apply,

  // tap apply from the configuration engine
  input  logic                                                   apply_request,
  output logic                                                   apply_pending
);

  localparam int FRAME_BITS = SYMBOLS * SAMPLE_BITS;
  localparam int TAIL_BITS = POST_TAPS * SAMPLE_BITS;
  localparam int LOOKAHEAD_BITS = PRE_TAPS * SAMPLE_BITS;

  logic                  reset_n;
  logic                  input_valid;
  logic [FRAME_BITS-1:0] input_frame;
  logic [FRAME_BITS-1:0] current_frame;
  logic [TAIL_BITS-1:0]  tail;
  logic                  primed;
  logic                  frame_enable;
  logic                  frame_clk;

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_frame <= '0;
    end else begin
      input_valid <= sample_valid & operational;
      input_frame <= (sample_valid & operational) ? sample_data : '0;
    end
  end

  // current frame and tail, clocked only when a frame arrives or in reset
  assign frame_enable = input_valid | ~reset_n;

  luteq_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      current_frame <= '0;
      tail <= '0;
    end else begin
      current_frame <= input_frame;
      tail <= current_frame[FRAME_BITS-1 -: TAIL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      primed <= 1'b0;
    end else if (input_valid) begin
      primed <= 1'b1;
    end
  end

  // window set of the current frame
  assign window_set = {input_frame[LOOKAHEAD_BITS-1:0], current_frame, tail};
  assign window_issue = input_valid & primed;

  // tap apply, carried by the next window set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= (apply_pending & ~window_issue) | apply_request;
    end
  end

  assign window_apply = window_issue & apply_pending;

endmodule
