module luteq_eq_slice
  import luteq_pkg::*;
#(
  parameter int SUM_BITS = 19,
  parameter int OFFSET_BITS = 10
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        frame_advance,

  // E1 window and taps
  input  logic [TAPS*SAMPLE_BITS-1:0] samples,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_one,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_two,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_negative,
  input  logic [OFFSET_BITS-1:0]      tap_offset,

  // tentative decisions
  output logic [1:0]                  tentative,
  output logic [1:0]                  held,
  input  logic [3:0]                  earlier,
  input  logic [3:0]                  later,

  // table copy write port
  input  logic                        write_enable,
  input  logic [6:0]                  write_address,
  input  logic [63:0]                 write_data,

  // E11 outputs
  input  logic                        frame_e10,
  output logic                        update_valid,
  output logic [1:0]                  decision,
  output logic [PATTERN_BITS-1:0]     pattern,
  output logic [ERROR_BITS-1:0]       error
);

  logic                       advance;
  logic                       stage_clk;
  logic [SAMPLE_BITS-1:0]     y_e5;
  logic [SAMPLE_BITS-1:0]     y_e6;
  logic [SAMPLE_BITS-1:0]     y_e7;
  logic [SAMPLE_BITS-3:0]     low_e8;
  logic [SAMPLE_BITS-3:0]     low_e9;
  logic [SAMPLE_BITS-1:0]     y_e9;
  logic [PATTERN_BITS-1:0]    formed_pattern;
  logic [PATTERN_BITS-1:0]    pattern_e8;
  logic [PATTERN_BITS-1:0]    pattern_e9;
  logic [PATTERN_BITS-1:0]    pattern_e10;
  logic [CORRECTION_BITS-1:0] correction;
  logic [CORRECTION_BITS-1:0] correction_e9;
  logic [ERROR_BITS-1:0]      corrected;
  logic [1:0]                 final_decision;
  logic [ERROR_BITS-1:0]      level;
  logic [ERROR_BITS-1:0]      uncorrected_error;
  logic [1:0]                 decision_e10;
  logic [ERROR_BITS-1:0]      error_e10;

  luteq_eq_advance u_advance (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .frame_advance (frame_advance),
    .advance       (advance),
    .stage_clk     (stage_clk)
  );

  // E2 to E5
  luteq_eq_ffe #(
    .SUM_BITS    (SUM_BITS),
    .OFFSET_BITS (OFFSET_BITS)
  ) u_ffe (
    .clk          (stage_clk),
    .samples      (samples),
    .tap_one      (tap_one),
    .tap_two      (tap_two),
    .tap_negative (tap_negative),
    .tap_offset   (tap_offset),
    .y            (y_e5)
  );

  // E6 slice, sent unregistered to the neighbours
  luteq_eq_slicer #(
    .WIDTH (SAMPLE_BITS)
  ) u_tentative (
    .value    (y_e5),
    .decision (tentative)
  );

  // E6 and E7 hold y, whose top bits are the tentative decision
  always_ff @(posedge stage_clk) begin
    y_e6 <= y_e5;
    y_e7 <= y_e6;
  end

  luteq_eq_slicer #(
    .WIDTH (SAMPLE_BITS)
  ) u_held (
    .value    (y_e7),
    .decision (held)
  );

  // E8 pattern and table read
  assign formed_pattern = {earlier, held, later};

  always_ff @(posedge stage_clk) begin
    pattern_e8 <= formed_pattern;
    low_e8 <= y_e7[SAMPLE_BITS-3:0];
  end

  luteq_eq_lookup u_lookup (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (formed_pattern[PATTERN_BITS-1:3]),
    .entry         (pattern_e8[2:0]),
    .correction    (correction),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // E9 correction
  always_ff @(posedge stage_clk) begin
    correction_e9 <= correction;
    pattern_e9 <= pattern_e8;
    low_e9 <= low_e8;
  end

  // the own decision in the pattern holds the top two bits of y
  assign y_e9 = {~pattern_e9[5], pattern_e9[4], low_e9};

  // E10 corrected slice and error against the ideal level
  assign corrected = {y_e9[SAMPLE_BITS-1], y_e9} + {correction_e9[CORRECTION_BITS-1], correction_e9};

  luteq_eq_slicer #(
    .WIDTH (ERROR_BITS)
  ) u_final (
    .value    (corrected),
    .decision (final_decision)
  );

  always_comb begin
    case (final_decision)
      2'd0:    level = -ERROR_BITS'(96);
      2'd1:    level = -ERROR_BITS'(32);
      2'd2:    level = ERROR_BITS'(32);
      default: level = ERROR_BITS'(96);
    endcase
  end

  assign uncorrected_error = {y_e9[SAMPLE_BITS-1], y_e9} - level;

  always_ff @(posedge stage_clk) begin
    decision_e10 <= final_decision;
    error_e10 <= uncorrected_error;
    pattern_e10 <= pattern_e9;
  end

  // E11 output registers
  always_ff @(posedge stage_clk) begin
    decision <= decision_e10;
    error <= error_e10;
    pattern <= pattern_e10;
  end

  // valid for one cycle after the advance that loads E11 with a frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= advance & frame_e10;
    end
  end

endmodule
