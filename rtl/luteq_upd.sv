module luteq_upd
  import luteq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out,

  // updates, symbol 10*q+s from slice s of equalizer q
  input  logic [SYMBOLS-1:0]              update_valid,
  input  logic [SYMBOLS*PATTERN_BITS-1:0] update_pattern,
  input  logic [SYMBOLS*ERROR_BITS-1:0]   update_error,

  // refresh, one copy for each equalizer
  output logic [EQS-1:0]                  refresh_valid,
  output logic [EQS*7-1:0]                refresh_address,
  output logic [EQS*64-1:0]               refresh_data,

  // register bus
  input  logic                            reg_request_valid,
  input  logic                            reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0]     reg_request_address,
  input  logic [REG_DATA_BITS-1:0]        reg_request_data,
  output logic                            reg_response_valid,
  output logic [REG_DATA_BITS-1:0]        reg_response_data
);

endmodule
