module luteq_eq_lookup
  import luteq_pkg::*;
(
  input  logic                       clk,
  input  logic                       read_enable,
  input  logic [6:0]                 read_address,
  input  logic [2:0]                 entry,
  output logic [CORRECTION_BITS-1:0] correction,
  input  logic                       write_enable,
  input  logic [6:0]                 write_address,
  input  logic [63:0]                write_data
);

  logic [63:0] word;

  luteq_sram_128x64 u_copy (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign correction = word[entry*CORRECTION_BITS +: CORRECTION_BITS];

endmodule
