module luteq_eq_ffe
  import luteq_pkg::*;
  import luteq_eq_columns::*;
#(
  parameter int SUM_BITS = 19,
  parameter int OFFSET_BITS = 10
) (
  input  logic                        clk,
  input  logic [TAPS*SAMPLE_BITS-1:0] samples,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_one,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_two,
  input  logic [TAPS*TAP_BITS/2-1:0]  tap_negative,
  input  logic [OFFSET_BITS-1:0]      tap_offset,
  output logic [SAMPLE_BITS-1:0]      y
);

  localparam int DIGITS = TAP_BITS / 2;
  localparam int ROW_BITS = SAMPLE_BITS + 1;
  localparam int HIGH_BITS = SUM_BITS - TAP_FRACTION;

  // the tree adds unsigned Booth rows and the tap offset to give
  // acc + 32 + TAPS * 85 * 2^8, so it holds no constants, and the bias
  // comes off after the shift
  localparam logic [HIGH_BITS-1:0] BIAS = HIGH_BITS'(TAPS * 85 * 4);

  // three greedy layers in E2 leave room for the fan-out of samples and
  // digits across up to ten slices, and the rest of the tree fits in E3
  localparam int E2_LAYERS = 3;

  // how many of the lowest Booth rows of a tap reach a column
  function automatic int rows_in_column(int column, int rows);
    int count;
    count = 0;
    for (int d = 0; d < rows; d++) begin
      if (column >= 2 * d && column < 2 * d + ROW_BITS) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic heights_t product_heights();
    heights_t heights;
    heights = '0;
    for (int c = 0; c < SUM_BITS; c++) begin
      heights[8*c +: 8] = 8'(TAPS * rows_in_column(c, DIGITS) + ((c < OFFSET_BITS) ? 1 : 0));
    end
    return heights;
  endfunction

  localparam heights_t PRODUCTS = product_heights();
  localparam heights_t E2_HEIGHTS = without_lone_bits(heights_after(PRODUCTS, SUM_BITS, E2_LAYERS, 1'b1), TAP_FRACTION);
  localparam int E3_LAYERS = layers_to_two(E2_HEIGHTS, SUM_BITS, 1'b0);
  localparam heights_t E3_HEIGHTS = without_lone_bits(heights_after(E2_HEIGHTS, SUM_BITS, E3_LAYERS, 1'b0), TAP_FRACTION);
  localparam int LOW_FIRST = offset(E3_HEIGHTS, TAP_FRACTION);

  logic [total(PRODUCTS)-1:0]            products;
  logic [total(E2_HEIGHTS)-1:0]          reduced;
  logic [total(E2_HEIGHTS)-1:0]          reduced_e2;
  logic [total(E3_HEIGHTS)-1:0]          sum;
  logic [total(E3_HEIGHTS)-1:0]          sum_e3;
  logic [TAP_FRACTION-1:0]               low_first;
  logic [TAP_FRACTION-1:0]               low_second;
  logic [TAP_FRACTION:0]                 low_total;
  logic [total(E3_HEIGHTS)-LOW_FIRST-1:0] high_e4;
  logic                                  round_e4;
  logic [HIGH_BITS-1:0]                  high_first;
  logic [HIGH_BITS-1:0]                  high_second;
  logic [HIGH_BITS-1:0]                  shifted;
  logic                                  in_range;
  logic [SAMPLE_BITS-1:0]                limited;

  // E2: Booth rows of every tap into the columns of one tree
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [DIGITS*ROW_BITS-1:0] rows;

    luteq_eq_booth u_booth (
      .sample   (samples[tap*SAMPLE_BITS +: SAMPLE_BITS]),
      .one      (tap_one[tap*DIGITS +: DIGITS]),
      .two      (tap_two[tap*DIGITS +: DIGITS]),
      .negative (tap_negative[tap*DIGITS +: DIGITS]),
      .rows     (rows)
    );

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : g_bit
        localparam int COLUMN = 2 * digit + bit_index;
        localparam int SLOT = tap * rows_in_column(COLUMN, DIGITS) + rows_in_column(COLUMN, digit);

        assign products[offset(PRODUCTS, COLUMN) + SLOT] = rows[digit*ROW_BITS+bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < OFFSET_BITS; bit_index++) begin : g_offset
    assign products[offset(PRODUCTS, bit_index) + TAPS * rows_in_column(bit_index, DIGITS)] = tap_offset[bit_index];
  end

  luteq_eq_compress #(
    .WIDTH       (SUM_BITS),
    .HEIGHTS     (PRODUCTS),
    .LAYERS      (E2_LAYERS),
    .GREEDY      (1'b1),
    .LOW_COLUMNS (TAP_FRACTION)
  ) u_products (
    .bits_in  (products),
    .bits_out (reduced)
  );

  always_ff @(posedge clk) begin
    reduced_e2 <= reduced;
  end

  // E3: down to two bits per column
  luteq_eq_compress #(
    .WIDTH       (SUM_BITS),
    .HEIGHTS     (E2_HEIGHTS),
    .LAYERS      (E3_LAYERS),
    .GREEDY      (1'b0),
    .LOW_COLUMNS (TAP_FRACTION)
  ) u_sum (
    .bits_in  (reduced_e2),
    .bits_out (sum)
  );

  always_ff @(posedge clk) begin
    sum_e3 <= sum;
  end

  // E4: carry out of the columns below the rounding point
  for (genvar column = 0; column < TAP_FRACTION; column++) begin : g_low
    localparam int BITS = height(E3_HEIGHTS, column);
    localparam int FIRST = offset(E3_HEIGHTS, column);

    if (BITS > 0) begin : g_first
      assign low_first[column] = sum_e3[FIRST];
    end else begin : g_first_empty
      assign low_first[column] = 1'b0;
    end

    if (BITS > 1) begin : g_second
      assign low_second[column] = sum_e3[FIRST+1];
    end else begin : g_second_empty
      assign low_second[column] = 1'b0;
    end
  end

  assign low_total = (TAP_FRACTION+1)'(low_first) + (TAP_FRACTION+1)'(low_second);

  always_ff @(posedge clk) begin
    high_e4 <= sum_e3[total(E3_HEIGHTS)-1:LOW_FIRST];
    round_e4 <= low_total[TAP_FRACTION];
  end

  // E5: final add, bias and saturation
  for (genvar column = TAP_FRACTION; column < SUM_BITS; column++) begin : g_high
    localparam int BITS = height(E3_HEIGHTS, column);
    localparam int FIRST = offset(E3_HEIGHTS, column) - LOW_FIRST;

    if (BITS > 0) begin : g_first
      assign high_first[column-TAP_FRACTION] = high_e4[FIRST];
    end else begin : g_first_empty
      assign high_first[column-TAP_FRACTION] = 1'b0;
    end

    if (BITS > 1) begin : g_second
      assign high_second[column-TAP_FRACTION] = high_e4[FIRST+1];
    end else begin : g_second_empty
      assign high_second[column-TAP_FRACTION] = 1'b0;
    end
  end

  assign shifted = high_first + high_second + HIGH_BITS'(round_e4) - BIAS;
  assign in_range = (&shifted[HIGH_BITS-1:SAMPLE_BITS-1]) | ~(|shifted[HIGH_BITS-1:SAMPLE_BITS-1]);
  assign limited = shifted[HIGH_BITS-1] ? {1'b1, {(SAMPLE_BITS-1){1'b0}}} : {1'b0, {(SAMPLE_BITS-1){1'b1}}};

  always_ff @(posedge clk) begin
    y <= in_range ? shifted[SAMPLE_BITS-1:0] : limited;
  end

endmodule
