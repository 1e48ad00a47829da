module luteq_eq
  import luteq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,
  input  logic [1:0]                 eq_index,

  // frame path from the top
  input  logic                       frame_advance,
  input  logic                       tap_apply,
  input  logic [8*WINDOW-1:0]        window_data,

  // final decisions to the top
  output logic [19:0]                decision_data,
  output logic                       decision_valid,

  // boundary decisions
  input  logic [3:0]                 boundary_prev_in,
  input  logic [3:0]                 boundary_next_in,
  output logic [3:0]                 boundary_first_out,
  output logic [3:0]                 boundary_last_out,

  // updates to the update partition
  output logic [9:0]                 update_valid,
  output logic [10*PATTERN_BITS-1:0] update_pattern,
  output logic [10*ERROR_BITS-1:0]   update_error,

  // refresh from the update partition
  input  logic                       refresh_valid,
  input  logic [6:0]                 refresh_address,
  input  logic [63:0]                refresh_data,

  // register bus
  input  logic                       reg_request_valid,
  input  logic                       reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_request_address,
  input  logic [REG_DATA_BITS-1:0]   reg_request_data,
  output logic                       reg_response_valid,
  output logic [REG_DATA_BITS-1:0]   reg_response_data
);

  // Booth rows reach 511 at each of four digits, and the tap offset 85 for
  // each tap plus the rounding half
  localparam int OFFSET_BITS = $clog2(TAPS * 85 + 33);
  localparam int SUM_BITS = $clog2(TAPS * 85 * 512 + 33);

  // tentative decisions of an all-zero frame
  localparam logic [3:0] ZERO_FRAME = 4'b1010;

  logic                            reset_n;
  logic                            first_eq;
  logic                            last_eq;
  logic                            advance;
  logic                            stage_clk;
  logic [8*WINDOW-1:0]             window;
  logic [9:0]                      valid;
  logic                            output_valid;
  logic [3:0]                      previous_e6;
  logic [3:0]                      previous_e7;
  logic [3:0]                      previous_e8;
  logic [3:0]                      next_e6;
  logic [3:0]                      next_e7;
  logic [3:0]                      previous_held;
  logic [3:0]                      next_held;
  logic [2*(SLICES+4)-1:0]         held_row;
  logic [2*SLICES-1:0]             held;
  logic [TAPS*TAP_BITS-1:0]        shadow_taps;
  logic [TAPS*TAP_BITS-1:0]        active_taps;
  logic [TAPS*TAP_BITS/2-1:0]      active_one;
  logic [TAPS*TAP_BITS/2-1:0]      active_two;
  logic [TAPS*TAP_BITS/2-1:0]      active_negative;
  logic [OFFSET_BITS-1:0]          active_offset;
  logic [TAPS-1:0]                 tap_write;
  logic [TAP_BITS-1:0]             tap_write_data;
  logic                            write_enable;
  logic [6:0]                      write_address;
  logic [63:0]                     write_data;

  // the end slices alone feed the neighbours
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SLICES-1:0]             tentative;
  /* verilator lint_on UNUSEDSIGNAL */

  // reset and instance number from the top
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    first_eq <= (eq_index == 2'd0);
    last_eq <= (eq_index == 2'd3);
  end

  luteq_eq_advance u_advance (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .frame_advance (frame_advance),
    .advance       (advance),
    .stage_clk     (stage_clk)
  );

  // E1 window, and valid[n-1] for a frame in stage n
  always_ff @(posedge stage_clk) begin
    window <= window_data;
  end

  always_ff @(posedge stage_clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:0], 1'b1};
    end
  end

  // neighbour decisions, taken beside the own E6 and E7
  always_ff @(posedge stage_clk) begin
    previous_e6 <= boundary_prev_in;
    next_e6 <= boundary_next_in;
    previous_e7 <= previous_e6;
    next_e7 <= next_e6;
  end

  // equalizer 0 takes its neighbour's decisions one frame older, which
  // ahead of the first frame after reset are those of the all-zero frame
  always_ff @(posedge stage_clk) begin
    previous_e8 <= valid[6] ? previous_e7 : ZERO_FRAME;
  end

  assign previous_held = first_eq ? previous_e8 : previous_e7;
  assign next_held = last_eq ? next_e6 : next_e7;

  // held decisions in time order, the oldest at the top
  assign held_row[2*(SLICES+3) +: 2] = previous_held[1:0];
  assign held_row[2*(SLICES+2) +: 2] = previous_held[3:2];
  assign held_row[2 +: 2] = next_held[1:0];
  assign held_row[0 +: 2] = next_held[3:2];

  // taps and register bus
  luteq_eq_registers u_registers (
    .clk                 (clk),
    .reset_n             (reset_n),
    .reg_request_valid   (reg_request_valid),
    .reg_request_write   (reg_request_write),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data[TAP_BITS-1:0]),
    .reg_response_valid  (reg_response_valid),
    .reg_response_data   (reg_response_data),
    .shadow_taps         (shadow_taps),
    .active_taps         (active_taps),
    .tap_write           (tap_write),
    .tap_write_data      (tap_write_data)
  );

  luteq_eq_taps #(
    .OFFSET_BITS (OFFSET_BITS)
  ) u_taps (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .tap_apply       (tap_apply),
    .write_enable    (tap_write),
    .write_data      (tap_write_data),
    .shadow_taps     (shadow_taps),
    .active_taps     (active_taps),
    .active_one      (active_one),
    .active_two      (active_two),
    .active_negative (active_negative),
    .active_offset   (active_offset)
  );

  // refresh and sweep of the table copies
  luteq_eq_refresh u_refresh (
    .clk             (clk),
    .reset_n         (reset_n),
    .refresh_valid   (refresh_valid),
    .refresh_address (refresh_address),
    .refresh_data    (refresh_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [TAPS*SAMPLE_BITS-1:0] samples;

    for (genvar j = 0; j < TAPS; j++) begin : g_sample
      assign samples[j*SAMPLE_BITS +: SAMPLE_BITS] = window[(s+TAPS-1-j)*SAMPLE_BITS +: SAMPLE_BITS];
    end

    assign held_row[2*(SLICES+1-s) +: 2] = held[2*s +: 2];

    luteq_eq_slice #(
      .SUM_BITS    (SUM_BITS),
      .OFFSET_BITS (OFFSET_BITS)
    ) u_slice (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .frame_advance (frame_advance),
      .samples       (samples),
      .tap_one       (active_one),
      .tap_two       (active_two),
      .tap_negative  (active_negative),
      .tap_offset    (active_offset),
      .tentative     (tentative[2*s +: 2]),
      .held          (held[2*s +: 2]),
      .earlier       (held_row[2*(SLICES+2-s) +: 4]),
      .later         (held_row[2*(SLICES-1-s) +: 4]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .frame_e10     (valid[9]),
      .update_valid  (update_valid[s]),
      .decision      (decision_data[2*s +: 2]),
      .pattern       (update_pattern[s*PATTERN_BITS +: PATTERN_BITS]),
      .error         (update_error[s*ERROR_BITS +: ERROR_BITS])
    );
  end

  assign boundary_first_out = tentative[3:0];
  assign boundary_last_out = tentative[2*SLICES-1:2*SLICES-4];

  // decisions valid after the advance that loads E11 with a frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= advance & valid[9];
    end
  end

  assign decision_valid = output_valid;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
