module luteq_eq_tall
  import luteq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,
  input  logic [1:0]                 eq_index,
  input  logic                       frame_advance,
  input  logic                       tap_apply,
  input  logic [8*WINDOW-1:0]        window_data,
  output logic [19:0]                decision_data,
  output logic                       decision_valid,
  input  logic [3:0]                 boundary_prev_in,
  input  logic [3:0]                 boundary_next_in,
  output logic [3:0]                 boundary_first_out,
  output logic [3:0]                 boundary_last_out,
  output logic [9:0]                 update_valid,
  output logic [10*PATTERN_BITS-1:0] update_pattern,
  output logic [10*ERROR_BITS-1:0]   update_error,
  input  logic                       refresh_valid,
  input  logic [6:0]                 refresh_address,
  input  logic [63:0]                refresh_data,
  input  logic                       reg_request_valid,
  input  logic                       reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_request_address,
  input  logic [REG_DATA_BITS-1:0]   reg_request_data,
  output logic                       reg_response_valid,
  output logic [REG_DATA_BITS-1:0]   reg_response_data
);

  luteq_eq u_eq (.*);

endmodule
