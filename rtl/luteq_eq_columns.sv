package luteq_eq_columns;

  // bit matrices by column, eight bits of height per column
  localparam int COLUMNS = 24;

  typedef logic [8*COLUMNS-1:0] heights_t;
  typedef logic [16*COLUMNS-1:0] plan_t;

  function automatic int height(heights_t heights, int column);
    return int'(heights[8*column +: 8]);
  endfunction

  // first bit of a column in the flat vector, lowest column first
  function automatic int offset(heights_t heights, int column);
    int first;
    first = 0;
    for (int c = 0; c < column; c++) begin
      first += height(heights, c);
    end
    return first;
  endfunction

  function automatic int total(heights_t heights);
    return offset(heights, COLUMNS);
  endfunction

  function automatic int tallest(heights_t heights);
    int most;
    most = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (height(heights, c) > most) begin
        most = height(heights, c);
      end
    end
    return most;
  endfunction

  // adders of one layer by column, where a greedy layer takes every full
  // adder that fits and leaves the fewest bits for a stage register, and
  // any other layer adds only what brings each column, with its incoming
  // carries, down to the height that a greedy layer gives the tallest
  function automatic plan_t layer_plan(heights_t heights, int width, bit greedy);
    plan_t plan;
    int    target;
    int    carries;
    int    bits;
    int    full;
    int    half;
    int    excess;
    plan = '0;
    target = 2 * (tallest(heights) / 3) + tallest(heights) % 3;
    carries = 0;
    for (int c = 0; c < width; c++) begin
      bits = height(heights, c);
      full = 0;
      half = 0;
      if (greedy) begin
        full = bits / 3;
        if (full > 0 && bits - 3 * full == 2) begin
          half = 1;
        end
      end else begin
        excess = bits + carries - target;
        if (excess > 0) begin
          full = (excess / 2 < bits / 3) ? excess / 2 : bits / 3;
          if (excess > 2 * full && bits - 3 * full >= 2) begin
            half = 1;
          end
        end
      end
      plan[8*c +: 8] = 8'(full);
      plan[8*COLUMNS+8*c +: 8] = 8'(half);
      carries = full + half;
    end
    return plan;
  endfunction

  function automatic int full_adders(plan_t plan, int column);
    return int'(plan[8*column +: 8]);
  endfunction

  function automatic int half_adders(plan_t plan, int column);
    return int'(plan[8*COLUMNS+8*column +: 8]);
  endfunction

  // carries out of the top column are dropped, so sums are modulo 2^width
  function automatic heights_t next_heights(heights_t heights, int width, bit greedy);
    plan_t    plan;
    heights_t result;
    int       carries;
    int       full;
    int       half;
    plan = layer_plan(heights, width, greedy);
    result = '0;
    carries = 0;
    for (int c = 0; c < width; c++) begin
      full = full_adders(plan, c);
      half = half_adders(plan, c);
      result[8*c +: 8] = 8'(height(heights, c) - 2 * full - half + carries);
      carries = full + half;
    end
    return result;
  endfunction

  function automatic heights_t heights_after(heights_t heights, int width, int layers, bit greedy);
    heights_t result;
    result = heights;
    for (int layer = 0; layer < layers; layer++) begin
      result = next_heights(result, width, greedy);
    end
    return result;
  endfunction

  function automatic int layers_to_two(heights_t heights, int width, bit greedy);
    heights_t result;
    int       layers;
    result = heights;
    layers = 0;
    for (int step = 0; step < 4 * COLUMNS; step++) begin
      if (tallest(result) > 2) begin
        result = next_heights(result, width, greedy);
        layers++;
      end
    end
    return layers;
  endfunction

  // a lone bit in each of the lowest columns can never carry, so below the
  // rounding point such columns are dropped
  function automatic heights_t without_lone_bits(heights_t heights, int limit);
    heights_t result;
    bit       lone;
    result = heights;
    lone = 1'b1;
    for (int c = 0; c < limit; c++) begin
      if (height(heights, c) > 1) begin
        lone = 1'b0;
      end
      if (lone) begin
        result[8*c +: 8] = 8'd0;
      end
    end
    return result;
  endfunction

endpackage
