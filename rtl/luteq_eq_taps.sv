module luteq_eq_taps
  import luteq_pkg::*;
#(
  parameter int OFFSET_BITS = 10
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       tap_apply,

  // shadow tap writes from the register bus
  input  logic [TAPS-1:0]            write_enable,
  input  logic [TAP_BITS-1:0]        write_data,

  // tap codes for readback
  output logic [TAPS*TAP_BITS-1:0]   shadow_taps,
  output logic [TAPS*TAP_BITS-1:0]   active_taps,

  // active taps as Booth digits, with the sum of their negative units
  output logic [TAPS*TAP_BITS/2-1:0] active_one,
  output logic [TAPS*TAP_BITS/2-1:0] active_two,
  output logic [TAPS*TAP_BITS/2-1:0] active_negative,
  output logic [OFFSET_BITS-1:0]     active_offset
);

  localparam int DIGITS = TAP_BITS / 2;

  // the reset taps hold 1.0 on the main cursor, the single digit +1 at 4^3
  localparam logic [TAPS*DIGITS-1:0] RESET_ONE = (TAPS*DIGITS)'(1) << (PRE_TAPS * DIGITS + DIGITS - 1);

  logic                   apply;
  logic                   copy_enable;
  logic                   copy_clk;
  logic [DIGITS-1:0]      write_one;
  logic [DIGITS-1:0]      write_two;
  logic [DIGITS-1:0]      write_negative;
  logic [TAPS*DIGITS-1:0] shadow_one;
  logic [TAPS*DIGITS-1:0] shadow_two;
  logic [TAPS*DIGITS-1:0] shadow_negative;
  logic [OFFSET_BITS-1:0] shadow_offset;

  // taps are kept as Booth digits from the write on, so neither the copy
  // nor the slices recode, and a readback rebuilds each digit's middle bit
  // from its one flag and the bit below, and its high bit from the negative
  // flag, or from the two flag after two ones
  function automatic logic [TAP_BITS-1:0] tap_code(logic [DIGITS-1:0] one, logic [DIGITS-1:0] two,
                                                   logic [DIGITS-1:0] negative);
    logic [TAP_BITS:0] code;
    code[0] = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      code[2*digit+1] = one[digit] ^ code[2*digit];
      code[2*digit+2] = (code[2*digit+1] & code[2*digit]) ? ~two[digit] : negative[digit];
    end
    return code[TAP_BITS:1];
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply <= 1'b0;
    end else begin
      apply <= tap_apply;
    end
  end

  // shadow taps
  luteq_eq_recode u_recode (
    .tap      (write_data),
    .one      (write_one),
    .two      (write_two),
    .negative (write_negative)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shadow_one[k*DIGITS +: DIGITS] <= RESET_ONE[k*DIGITS +: DIGITS];
        shadow_two[k*DIGITS +: DIGITS] <= '0;
        shadow_negative[k*DIGITS +: DIGITS] <= '0;
      end else if (write_enable[k]) begin
        shadow_one[k*DIGITS +: DIGITS] <= write_one;
        shadow_two[k*DIGITS +: DIGITS] <= write_two;
        shadow_negative[k*DIGITS +: DIGITS] <= write_negative;
      end
    end

    assign shadow_taps[k*TAP_BITS +: TAP_BITS] = tap_code(shadow_one[k*DIGITS +: DIGITS], shadow_two[k*DIGITS +: DIGITS],
                                                          shadow_negative[k*DIGITS +: DIGITS]);
    assign active_taps[k*TAP_BITS +: TAP_BITS] = tap_code(active_one[k*DIGITS +: DIGITS], active_two[k*DIGITS +: DIGITS],
                                                          active_negative[k*DIGITS +: DIGITS]);
  end

  // the Booth rows hold the digit multiples in one's complement, so the
  // slices miss one unit for every negative digit, and the sum of those
  // units is loaded with the taps together with the rounding half
  always_comb begin
    shadow_offset = OFFSET_BITS'(32);
    for (int k = 0; k < TAPS; k++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        shadow_offset = shadow_offset + (OFFSET_BITS'(shadow_negative[k*DIGITS+digit]) << (2 * digit));
      end
    end
  end

  // active taps, copied at the advance that carries an apply
  assign copy_enable = (advance & apply) | ~reset_n;

  luteq_clock_gate u_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      active_one <= RESET_ONE;
      active_two <= '0;
      active_negative <= '0;
      active_offset <= OFFSET_BITS'(32);
    end else begin
      active_one <= shadow_one;
      active_two <= shadow_two;
      active_negative <= shadow_negative;
      active_offset <= shadow_offset;
    end
  end

endmodule
