module luteq_eq_recode
  import luteq_pkg::*;
(
  input  logic [TAP_BITS-1:0]   tap,
  output logic [TAP_BITS/2-1:0] one,
  output logic [TAP_BITS/2-1:0] two,
  output logic [TAP_BITS/2-1:0] negative
);

  logic [TAP_BITS:0] extended;

  assign extended = {tap, 1'b0};

  // radix-4 digits, -2 to 2
  for (genvar digit = 0; digit < TAP_BITS / 2; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = extended[2*digit];
    assign middle = extended[2*digit+1];
    assign high = extended[2*digit+2];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

endmodule
