module luteq_eq_compress
  import luteq_eq_columns::*;
#(
  parameter int       WIDTH = 8,
  parameter heights_t HEIGHTS = heights_t'(3),
  parameter int       LAYERS = 1,
  parameter bit       GREEDY = 1'b0,
  parameter int       LOW_COLUMNS = 0
) (
  input  logic [total(HEIGHTS)-1:0] bits_in,
  output logic [total(without_lone_bits(heights_after(HEIGHTS, WIDTH, LAYERS, GREEDY), LOW_COLUMNS))-1:0] bits_out
);

  localparam heights_t RESULT = heights_after(HEIGHTS, WIDTH, LAYERS, GREEDY);
  localparam int DROPPED = total(RESULT) - total(without_lone_bits(RESULT, LOW_COLUMNS));

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam heights_t BEFORE = heights_after(HEIGHTS, WIDTH, layer, GREEDY);
    localparam heights_t AFTER = heights_after(HEIGHTS, WIDTH, layer + 1, GREEDY);
    localparam plan_t PLAN = layer_plan(BEFORE, WIDTH, GREEDY);

    logic [total(BEFORE)-1:0] level_in;

    // the lone low bits of the last layer are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [total(AFTER)-1:0]  level_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (layer == 0) begin : g_first
      assign level_in = bits_in;
    end else begin : g_next
      assign level_in = g_layer[layer-1].level_out;
    end

    // a column holds its sums, then the bits passed on, then the carries from below
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int FULL = full_adders(PLAN, column);
      localparam int HALF = half_adders(PLAN, column);
      localparam int PASSED = height(BEFORE, column) - 3 * FULL - 2 * HALF;
      localparam int FIRST = offset(BEFORE, column);
      localparam int OUT = offset(AFTER, column);
      localparam int CARRIES = offset(AFTER, column + 1) + height(AFTER, column + 1) - FULL - HALF;

      for (genvar adder = 0; adder < FULL; adder++) begin : g_full
        logic a;
        logic b;
        logic c;

        assign a = level_in[FIRST+3*adder];
        assign b = level_in[FIRST+3*adder+1];
        assign c = level_in[FIRST+3*adder+2];
        assign level_out[OUT+adder] = a ^ b ^ c;

        if (column + 1 < WIDTH) begin : g_carry
          assign level_out[CARRIES+adder] = (a & b) | (a & c) | (b & c);
        end
      end

      if (HALF > 0) begin : g_half
        logic a;
        logic b;

        assign a = level_in[FIRST+3*FULL];
        assign b = level_in[FIRST+3*FULL+1];
        assign level_out[OUT+FULL] = a ^ b;

        if (column + 1 < WIDTH) begin : g_carry
          assign level_out[CARRIES+FULL] = a & b;
        end
      end

      if (PASSED > 0) begin : g_pass
        assign level_out[OUT+FULL+HALF +: PASSED] = level_in[FIRST+3*FULL+2*HALF +: PASSED];
      end
    end
  end

  // lone low bits lie at the foot of the vector
  if (LAYERS > 0) begin : g_last
    assign bits_out = g_layer[LAYERS-1].level_out[total(RESULT)-1:DROPPED];
  end else begin : g_none
    assign bits_out = bits_in[total(RESULT)-1:DROPPED];
  end

endmodule
