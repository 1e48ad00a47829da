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

endmodule
