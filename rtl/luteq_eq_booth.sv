module luteq_eq_booth
  import luteq_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0]                  sample,
  input  logic [TAP_BITS/2-1:0]                   one,
  input  logic [TAP_BITS/2-1:0]                   two,
  input  logic [TAP_BITS/2-1:0]                   negative,
  output logic [TAP_BITS/2*(SAMPLE_BITS+1)-1:0]   rows
);

  localparam int ROW_BITS = SAMPLE_BITS + 1;

  // a row is the digit's multiple in one's complement with the sign bit
  // inverted, so it is unsigned and exceeds the multiple by 2^8 less the
  // negative flag, which the tap offset and the bias after the sum undo
  for (genvar digit = 0; digit < TAP_BITS / 2; digit++) begin : g_row
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] product;

    assign selected = ({ROW_BITS{one[digit]}} & {sample[SAMPLE_BITS-1], sample})
                    | ({ROW_BITS{two[digit]}} & {sample, 1'b0});
    assign product = selected ^ {ROW_BITS{negative[digit]}};
    assign rows[digit*ROW_BITS +: ROW_BITS] = {~product[ROW_BITS-1], product[ROW_BITS-2:0]};
  end

endmodule
