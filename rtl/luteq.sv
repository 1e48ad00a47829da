module luteq
  import luteq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // samples from timing recovery
  input  logic [319:0] sample_data,
  input  logic         sample_valid,

  // decisions to the FEC
  output logic [79:0]  decision_data,
  output logic         decision_valid,

  // configuration stream from the management controller
  input  logic [31:0]  config_in_data,
  input  logic         config_in_valid,
  output logic         config_in_ready,

  // responses to the management controller
  output logic [31:0]  config_out_data,
  output logic         config_out_valid,
  input  logic         config_out_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int WINDOW_BITS = WINDOW * SAMPLE_BITS;
  localparam int STREAM_BITS = (POST_TAPS + SYMBOLS + PRE_TAPS) * SAMPLE_BITS;
  localparam int GROUP_BITS = 2 * SLICES;
  localparam int UPDATE_PATTERN_BITS = SLICES * PATTERN_BITS;
  localparam int UPDATE_ERROR_BITS = SLICES * ERROR_BITS;
  localparam int UPD_TARGET = EQS;

  // live bits of the register maps: eight-bit taps at 0x00+k and 0x10+k, update registers 0x00 to 0x04
  localparam int EQ_ADDRESS_BITS = 5;
  localparam int EQ_DATA_BITS = TAP_BITS;
  localparam int UPD_ADDRESS_BITS = 3;

  // reset and sweep
  logic                             partition_reset_n;
  logic                             operational;
  logic                             operational_next;

  // frame path
  logic [STREAM_BITS-1:0]           window_set;
  logic                             window_issue;
  logic                             window_apply;
  logic                             apply_pending;
  logic                             apply_staged;
  logic                             apply_request;
  logic [EQS-1:0]                   frame_advance;
  logic [EQS-1:0]                   tap_apply;
  logic [EQS*WINDOW_BITS-1:0]       window_data;

  // equalizer outputs
  logic [2*SYMBOLS-1:0]             group_data;
  logic                             group_valid;
  logic [EQS-1:0][3:0]              boundary_first;
  logic [EQS-1:0][3:0]              boundary_last;
  logic [SYMBOLS-1:0]               update_valid;
  logic [SYMBOLS*PATTERN_BITS-1:0]  update_pattern;
  logic [SYMBOLS*ERROR_BITS-1:0]    update_error;

  // refresh copies
  logic [EQS-1:0]                   refresh_valid;
  logic [EQS*7-1:0]                 refresh_address;
  logic [EQS*64-1:0]                refresh_data;

  // register bus, equalizers 0 to 3 and then the update partition
  logic [EQS:0]                     request_valid;
  logic                             request_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // the bits above the widest register map are always zero
  logic [REG_ADDRESS_BITS-1:0]      request_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REG_DATA_BITS-1:0]         request_data;
  logic [EQS:0]                     reg_request_valid;
  logic [EQS:0]                     reg_request_write;
  logic [EQS:0][REG_ADDRESS_BITS-1:0] reg_request_address;
  logic [EQS:0][REG_DATA_BITS-1:0]  reg_request_data;
  logic [EQS:0]                     reg_response_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // the equalizers' registers are eight bits wide, the bits above read zero
  logic [EQS:0][REG_DATA_BITS-1:0]  reg_response_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [EQS:0][REG_DATA_BITS-1:0]  response_data;

  // scan chains through the partitions
  logic [EQS-1:0][7:0]              eq_scan_out;

  luteq_reset_control u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_reset_n (partition_reset_n),
    .operational       (operational),
    .operational_next  (operational_next)
  );

  luteq_framing u_framing (
    .clk               (clk),
    .partition_reset_n (partition_reset_n),
    .scan_en           (scan_en),
    .operational       (operational),
    .sample_data       (sample_data),
    .sample_valid      (sample_valid),
    .window_set        (window_set),
    .window_issue      (window_issue),
    .window_apply      (window_apply),
    .apply_request     (apply_request),
    .apply_pending     (apply_pending)
  );

  luteq_window_pipe u_window (
    .clk               (clk),
    .partition_reset_n (partition_reset_n),
    .window_set        (window_set),
    .window_issue      (window_issue),
    .window_apply      (window_apply),
    .frame_advance     (frame_advance),
    .tap_apply         (tap_apply),
    .window_data       (window_data),
    .apply_staged      (apply_staged)
  );

  // the four decision valids are equal, and the east arm's is nearest the output
  luteq_decision_pipe u_decision (
    .clk               (clk),
    .partition_reset_n (partition_reset_n),
    .group_data        (group_data),
    .group_valid       (group_valid),
    .decision_data     (decision_data),
    .decision_valid    (decision_valid)
  );

  luteq_config_engine u_config (
    .clk               (clk),
    .partition_reset_n (partition_reset_n),
    .operational_next  (operational_next),
    .config_in_data    (config_in_data),
    .config_in_valid   (config_in_valid),
    .config_in_ready   (config_in_ready),
    .config_out_data   (config_out_data),
    .config_out_valid  (config_out_valid),
    .config_out_ready  (config_out_ready),
    .apply_pending     (apply_pending),
    .apply_staged      (apply_staged),
    .apply_request     (apply_request),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_valid    (reg_response_valid),
    .eq_response_data  (response_data[EQS-1:0]),
    .upd_response_data (response_data[UPD_TARGET])
  );

  // register-bus masters
  for (genvar q = 0; q < EQS; q++) begin : g_eq_master
    luteq_bus_master #(
      .ADDRESS_BITS  (EQ_ADDRESS_BITS),
      .DATA_BITS     (EQ_DATA_BITS),
      .RESPONSE_BITS (EQ_DATA_BITS)
    ) u_master (
      .clk                 (clk),
      .partition_reset_n   (partition_reset_n),
      .request_valid       (request_valid[q]),
      .request_write       (request_write),
      .request_address     (request_address[EQ_ADDRESS_BITS-1:0]),
      .request_data        (request_data[EQ_DATA_BITS-1:0]),
      .response_data       (response_data[q]),
      .reg_request_valid   (reg_request_valid[q]),
      .reg_request_write   (reg_request_write[q]),
      .reg_request_address (reg_request_address[q]),
      .reg_request_data    (reg_request_data[q]),
      .reg_response_valid  (reg_response_valid[q]),
      .reg_response_data   (reg_response_data[q][EQ_DATA_BITS-1:0])
    );
  end

  luteq_bus_master #(
    .ADDRESS_BITS  (UPD_ADDRESS_BITS),
    .DATA_BITS     (REG_DATA_BITS),
    .RESPONSE_BITS (REG_DATA_BITS)
  ) u_upd_master (
    .clk                 (clk),
    .partition_reset_n   (partition_reset_n),
    .request_valid       (request_valid[UPD_TARGET]),
    .request_write       (request_write),
    .request_address     (request_address[UPD_ADDRESS_BITS-1:0]),
    .request_data        (request_data),
    .response_data       (response_data[UPD_TARGET]),
    .reg_request_valid   (reg_request_valid[UPD_TARGET]),
    .reg_request_write   (reg_request_write[UPD_TARGET]),
    .reg_request_address (reg_request_address[UPD_TARGET]),
    .reg_request_data    (reg_request_data[UPD_TARGET]),
    .reg_response_valid  (reg_response_valid[UPD_TARGET]),
    .reg_response_data   (reg_response_data[UPD_TARGET])
  );

  // equalizers
  /* verilator lint_off PINCONNECTEMPTY */
  luteq_eq_tall u_eq0 (
    .clk                 (clk),
    .rst_n               (partition_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (eq_scan_out[0]),
    .eq_index            (2'd0),
    .frame_advance       (frame_advance[0]),
    .tap_apply           (tap_apply[0]),
    .window_data         (window_data[0*WINDOW_BITS +: WINDOW_BITS]),
    .decision_data       (group_data[0*GROUP_BITS +: GROUP_BITS]),
    .decision_valid      (),
    .boundary_prev_in    (boundary_last[3]),
    .boundary_next_in    (boundary_first[1]),
    .boundary_first_out  (boundary_first[0]),
    .boundary_last_out   (boundary_last[0]),
    .update_valid        (update_valid[0*SLICES +: SLICES]),
    .update_pattern      (update_pattern[0*UPDATE_PATTERN_BITS +: UPDATE_PATTERN_BITS]),
    .update_error        (update_error[0*UPDATE_ERROR_BITS +: UPDATE_ERROR_BITS]),
    .refresh_valid       (refresh_valid[0]),
    .refresh_address     (refresh_address[0*7 +: 7]),
    .refresh_data        (refresh_data[0*64 +: 64]),
    .reg_request_valid   (reg_request_valid[0]),
    .reg_request_write   (reg_request_write[0]),
    .reg_request_address (reg_request_address[0]),
    .reg_request_data    (reg_request_data[0]),
    .reg_response_valid  (reg_response_valid[0]),
    .reg_response_data   (reg_response_data[0])
  );

  luteq_eq_wide u_eq1 (
    .clk                 (clk),
    .rst_n               (partition_reset_n),
    .scan_en             (scan_en),
    .scan_in             (eq_scan_out[0]),
    .scan_out            (eq_scan_out[1]),
    .eq_index            (2'd1),
    .frame_advance       (frame_advance[1]),
    .tap_apply           (tap_apply[1]),
    .window_data         (window_data[1*WINDOW_BITS +: WINDOW_BITS]),
    .decision_data       (group_data[1*GROUP_BITS +: GROUP_BITS]),
    .decision_valid      (),
    .boundary_prev_in    (boundary_last[0]),
    .boundary_next_in    (boundary_first[2]),
    .boundary_first_out  (boundary_first[1]),
    .boundary_last_out   (boundary_last[1]),
    .update_valid        (update_valid[1*SLICES +: SLICES]),
    .update_pattern      (update_pattern[1*UPDATE_PATTERN_BITS +: UPDATE_PATTERN_BITS]),
    .update_error        (update_error[1*UPDATE_ERROR_BITS +: UPDATE_ERROR_BITS]),
    .refresh_valid       (refresh_valid[1]),
    .refresh_address     (refresh_address[1*7 +: 7]),
    .refresh_data        (refresh_data[1*64 +: 64]),
    .reg_request_valid   (reg_request_valid[1]),
    .reg_request_write   (reg_request_write[1]),
    .reg_request_address (reg_request_address[1]),
    .reg_request_data    (reg_request_data[1]),
    .reg_response_valid  (reg_response_valid[1]),
    .reg_response_data   (reg_response_data[1])
  );

  luteq_eq_tall u_eq2 (
    .clk                 (clk),
    .rst_n               (partition_reset_n),
    .scan_en             (scan_en),
    .scan_in             (eq_scan_out[1]),
    .scan_out            (eq_scan_out[2]),
    .eq_index            (2'd2),
    .frame_advance       (frame_advance[2]),
    .tap_apply           (tap_apply[2]),
    .window_data         (window_data[2*WINDOW_BITS +: WINDOW_BITS]),
    .decision_data       (group_data[2*GROUP_BITS +: GROUP_BITS]),
    .decision_valid      (group_valid),
    .boundary_prev_in    (boundary_last[1]),
    .boundary_next_in    (boundary_first[3]),
    .boundary_first_out  (boundary_first[2]),
    .boundary_last_out   (boundary_last[2]),
    .update_valid        (update_valid[2*SLICES +: SLICES]),
    .update_pattern      (update_pattern[2*UPDATE_PATTERN_BITS +: UPDATE_PATTERN_BITS]),
    .update_error        (update_error[2*UPDATE_ERROR_BITS +: UPDATE_ERROR_BITS]),
    .refresh_valid       (refresh_valid[2]),
    .refresh_address     (refresh_address[2*7 +: 7]),
    .refresh_data        (refresh_data[2*64 +: 64]),
    .reg_request_valid   (reg_request_valid[2]),
    .reg_request_write   (reg_request_write[2]),
    .reg_request_address (reg_request_address[2]),
    .reg_request_data    (reg_request_data[2]),
    .reg_response_valid  (reg_response_valid[2]),
    .reg_response_data   (reg_response_data[2])
  );

  luteq_eq_wide u_eq3 (
    .clk                 (clk),
    .rst_n               (partition_reset_n),
    .scan_en             (scan_en),
    .scan_in             (eq_scan_out[2]),
    .scan_out            (eq_scan_out[3]),
    .eq_index            (2'd3),
    .frame_advance       (frame_advance[3]),
    .tap_apply           (tap_apply[3]),
    .window_data         (window_data[3*WINDOW_BITS +: WINDOW_BITS]),
    .decision_data       (group_data[3*GROUP_BITS +: GROUP_BITS]),
    .decision_valid      (),
    .boundary_prev_in    (boundary_last[2]),
    .boundary_next_in    (boundary_first[0]),
    .boundary_first_out  (boundary_first[3]),
    .boundary_last_out   (boundary_last[3]),
    .update_valid        (update_valid[3*SLICES +: SLICES]),
    .update_pattern      (update_pattern[3*UPDATE_PATTERN_BITS +: UPDATE_PATTERN_BITS]),
    .update_error        (update_error[3*UPDATE_ERROR_BITS +: UPDATE_ERROR_BITS]),
    .refresh_valid       (refresh_valid[3]),
    .refresh_address     (refresh_address[3*7 +: 7]),
    .refresh_data        (refresh_data[3*64 +: 64]),
    .reg_request_valid   (reg_request_valid[3]),
    .reg_request_write   (reg_request_write[3]),
    .reg_request_address (reg_request_address[3]),
    .reg_request_data    (reg_request_data[3]),
    .reg_response_valid  (reg_response_valid[3]),
    .reg_response_data   (reg_response_data[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // update partition
  luteq_upd u_upd (
    .clk                 (clk),
    .rst_n               (partition_reset_n),
    .scan_en             (scan_en),
    .scan_in             (eq_scan_out[3]),
    .scan_out            (scan_out),
    .update_valid        (update_valid),
    .update_pattern      (update_pattern),
    .update_error        (update_error),
    .refresh_valid       (refresh_valid),
    .refresh_address     (refresh_address),
    .refresh_data        (refresh_data),
    .reg_request_valid   (reg_request_valid[UPD_TARGET]),
    .reg_request_write   (reg_request_write[UPD_TARGET]),
    .reg_request_address (reg_request_address[UPD_TARGET]),
    .reg_request_data    (reg_request_data[UPD_TARGET]),
    .reg_response_valid  (reg_response_valid[UPD_TARGET]),
    .reg_response_data   (reg_response_data[UPD_TARGET])
  );

endmodule
