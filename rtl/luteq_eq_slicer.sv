module luteq_eq_slicer #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       decision
);

  // thresholds at -64, 0 and 64
  assign decision[1] = ~value[WIDTH-1];
  assign decision[0] = value[WIDTH-1] ? &value[WIDTH-2:6] : |value[WIDTH-2:6];

endmodule
