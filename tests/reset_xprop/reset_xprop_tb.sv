// clock, reset pulse and edge count, shared by every level
module reset_xprop_driver #(
  parameter int RESET_START = 3,
  parameter int RESET_EDGES = 4,
  parameter int LAST_EDGE = 400
) (
  output logic clk,
  output logic rst_n,
  output int   edge_number,
  output logic done
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime PERIOD = 0.709ns;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    edge_number = 0;
    done = 1'b0;
  end

  always #(PERIOD / 2) clk = ~clk;

  // rst_n changes at falling edges, sampled low at edges RESET_START .. RESET_START+RESET_EDGES-1
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  always @(negedge clk) begin
    rst_n <= !(edge_number + 1 >= RESET_START && edge_number + 1 < RESET_START + RESET_EDGES);
    if (edge_number == LAST_EDGE) begin
      done <= 1'b1;
    end
  end

endmodule

// one control output: known from KNOWN_FROM, low up to LOW_UNTIL and high from HIGH_FROM
// (edge numbers, sampled between an edge and the next one; -1 leaves a check out)
module reset_xprop_check #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter int    KNOWN_FROM = 0,
  parameter int    LOW_UNTIL = -1,
  parameter int    HIGH_FROM = -1
) (
  input logic             clk,
  input int               edge_number,
  input logic             done,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 100fs;

  int last_unknown = -1;
  int unknown_after_reset = 0;
  int first_unknown_after_reset = -1;
  int value_errors = 0;
  int first_value_error = -1;
  int high_cycles = 0;

  always @(negedge clk) begin
    if (!done) begin
      if ($isunknown(value)) begin
        last_unknown = edge_number;
      end else if (value != '0) begin
        high_cycles++;
      end
      if (edge_number >= KNOWN_FROM) begin
        if ($isunknown(value)) begin
          unknown_after_reset++;
          if (first_unknown_after_reset < 0) begin
            first_unknown_after_reset = edge_number;
          end
        end else if ((edge_number <= LOW_UNTIL && value !== '0) || (HIGH_FROM >= 0 && edge_number >= HIGH_FROM && value !== '1)) begin
          value_errors++;
          if (first_value_error < 0) begin
            first_value_error = edge_number;
          end
        end
      end
    end
  end

  always @(posedge done) begin
    $display("reset check %s: width %0d known_from %0d last_unknown %0d unknown_cycles %0d first_unknown %0d value_errors %0d first_value_error %0d high_cycles %0d",
             NAME, WIDTH, KNOWN_FROM, last_unknown, unknown_after_reset, first_unknown_after_reset,
             value_errors, first_value_error, high_cycles);
    if (unknown_after_reset != 0 || value_errors != 0) begin
      $error("%s is unknown or wrong after reset", NAME);
    end
  end

endmodule

// lane: rst_n sampled low at edge k puts the lane in reset from cycle k+3, released
// at edge k' it sweeps in cycles k'+3 .. k'+130 and accepts words from cycle k'+131
module reset_xprop_luteq_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_START = 3;
  localparam int RESET_EDGES = 4;
  localparam int IN_RESET = RESET_START + 3;
  localparam int OPERATIONAL = RESET_START + RESET_EDGES + 3 + 128;
  localparam int LAST_EDGE = OPERATIONAL + 256;

  logic clk;
  logic rst_n;
  int   edge_number;
  logic done;

  logic [79:0] decision_data;
  logic        decision_valid;
  logic        config_in_ready;
  logic [31:0] config_out_data;
  logic        config_out_valid;
  logic [7:0]  scan_out;

  reset_xprop_driver #(.RESET_START(RESET_START), .RESET_EDGES(RESET_EDGES), .LAST_EDGE(LAST_EDGE))
    u_driver (.*);

  luteq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_data      ('0),
    .sample_valid     (1'b0),
    .decision_data    (decision_data),
    .decision_valid   (decision_valid),
    .config_in_data   ('0),
    .config_in_valid  (1'b0),
    .config_in_ready  (config_in_ready),
    .config_out_data  (config_out_data),
    .config_out_valid (config_out_valid),
    .config_out_ready (1'b1),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  reset_xprop_check #(.NAME("decision_valid"), .KNOWN_FROM(IN_RESET), .LOW_UNTIL(LAST_EDGE))
    u_decision_valid (.clk, .edge_number, .done, .value(decision_valid));
  reset_xprop_check #(.NAME("config_out_valid"), .KNOWN_FROM(IN_RESET), .LOW_UNTIL(LAST_EDGE))
    u_config_out_valid (.clk, .edge_number, .done, .value(config_out_valid));
  reset_xprop_check #(.NAME("config_in_ready"), .KNOWN_FROM(IN_RESET), .LOW_UNTIL(OPERATIONAL - 1),
    .HIGH_FROM(OPERATIONAL)) u_config_in_ready (.clk, .edge_number, .done, .value(config_in_ready));

  always @(posedge done) begin
    #1ns;
    $display("reset xprop: bench done after %0d edges", edge_number);
    $finish;
  end

endmodule

// equalizer: its own registered copy of rst_n resets the output registers one edge later
module reset_xprop_eq #(
  parameter bit TALL = 1'b0
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_START = 3;
  localparam int RESET_EDGES = 4;
  localparam int IN_RESET = RESET_START + 1;
  localparam int LAST_EDGE = RESET_START + RESET_EDGES + 128 + 256;

  logic clk;
  logic rst_n;
  int   edge_number;
  logic done;

  logic [19:0] decision_data;
  logic        decision_valid;
  logic [3:0]  boundary_first_out;
  logic [3:0]  boundary_last_out;
  logic [9:0]  update_valid;
  logic [99:0] update_pattern;
  logic [89:0] update_error;
  logic        reg_response_valid;
  logic [23:0] reg_response_data;
  logic [7:0]  scan_out;

  reset_xprop_driver #(.RESET_START(RESET_START), .RESET_EDGES(RESET_EDGES), .LAST_EDGE(LAST_EDGE))
    u_driver (.*);

  if (TALL) begin : g_tall
    luteq_eq_tall dut (.*, .scan_en(1'b0), .scan_in('0), .eq_index(2'd0), .frame_advance(1'b0),
      .tap_apply(1'b0), .window_data('0), .boundary_prev_in('0), .boundary_next_in('0),
      .refresh_valid(1'b0), .refresh_address('0), .refresh_data('0), .reg_request_valid(1'b0),
      .reg_request_write(1'b0), .reg_request_address('0), .reg_request_data('0));
  end else begin : g_wide
    luteq_eq_wide dut (.*, .scan_en(1'b0), .scan_in('0), .eq_index(2'd0), .frame_advance(1'b0),
      .tap_apply(1'b0), .window_data('0), .boundary_prev_in('0), .boundary_next_in('0),
      .refresh_valid(1'b0), .refresh_address('0), .refresh_data('0), .reg_request_valid(1'b0),
      .reg_request_write(1'b0), .reg_request_address('0), .reg_request_data('0));
  end

  reset_xprop_check #(.NAME("decision_valid"), .KNOWN_FROM(IN_RESET))
    u_decision_valid (.clk, .edge_number, .done, .value(decision_valid));
  reset_xprop_check #(.NAME("update_valid"), .WIDTH(10), .KNOWN_FROM(IN_RESET))
    u_update_valid (.clk, .edge_number, .done, .value(update_valid));
  reset_xprop_check #(.NAME("reg_response_valid"), .KNOWN_FROM(IN_RESET))
    u_reg_response_valid (.clk, .edge_number, .done, .value(reg_response_valid));

  always @(posedge done) begin
    #1ns;
    $display("reset xprop: bench done after %0d edges", edge_number);
    $finish;
  end

endmodule

module reset_xprop_luteq_eq_wide_tb;
  timeunit 1ns;
  timeprecision 100fs;
  reset_xprop_eq #(.TALL(1'b0)) u_bench ();
endmodule

module reset_xprop_luteq_eq_tall_tb;
  timeunit 1ns;
  timeprecision 100fs;
  reset_xprop_eq #(.TALL(1'b1)) u_bench ();
endmodule

// update partition: refresh words follow the sweep, so refresh_valid is checked as known only
module reset_xprop_luteq_upd_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_START = 3;
  localparam int RESET_EDGES = 4;
  localparam int IN_RESET = RESET_START + 1;
  localparam int LAST_EDGE = RESET_START + RESET_EDGES + 128 + 256;

  logic clk;
  logic rst_n;
  int   edge_number;
  logic done;

  logic [3:0]   refresh_valid;
  logic [27:0]  refresh_address;
  logic [255:0] refresh_data;
  logic         reg_response_valid;
  logic [23:0]  reg_response_data;
  logic [7:0]   scan_out;

  reset_xprop_driver #(.RESET_START(RESET_START), .RESET_EDGES(RESET_EDGES), .LAST_EDGE(LAST_EDGE))
    u_driver (.*);

  luteq_upd dut (.*, .scan_en(1'b0), .scan_in('0), .update_valid('0), .update_pattern('0),
    .update_error('0), .reg_request_valid(1'b0), .reg_request_write(1'b0),
    .reg_request_address('0), .reg_request_data('0));

  reset_xprop_check #(.NAME("refresh_valid"), .WIDTH(4), .KNOWN_FROM(IN_RESET))
    u_refresh_valid (.clk, .edge_number, .done, .value(refresh_valid));
  reset_xprop_check #(.NAME("reg_response_valid"), .KNOWN_FROM(IN_RESET))
    u_reg_response_valid (.clk, .edge_number, .done, .value(reg_response_valid));

  always @(posedge done) begin
    #1ns;
    $display("reset xprop: bench done after %0d edges", edge_number);
    $finish;
  end

endmodule
