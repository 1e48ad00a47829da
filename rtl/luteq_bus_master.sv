module luteq_bus_master
  import luteq_pkg::*;
#(
  // bits that the partition's register map can use, the rest are zero
  parameter int ADDRESS_BITS = REG_ADDRESS_BITS,
  parameter int DATA_BITS = REG_DATA_BITS,
  parameter int RESPONSE_BITS = REG_DATA_BITS
) (
  input  logic                        clk,
  input  logic                        partition_reset_n,

  // request and held response, engine side
  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic [ADDRESS_BITS-1:0]     request_address,
  input  logic [DATA_BITS-1:0]        request_data,
  output logic [REG_DATA_BITS-1:0]    response_data,

  // register bus, partition side
  output logic                        reg_request_valid,
  output logic                        reg_request_write,
  output logic [REG_ADDRESS_BITS-1:0] reg_request_address,
  output logic [REG_DATA_BITS-1:0]    reg_request_data,
  input  logic                        reg_response_valid,
  input  logic [RESPONSE_BITS-1:0]    reg_response_data
);

  logic                     reset_n;
  logic [ADDRESS_BITS-1:0]  address;
  logic [DATA_BITS-1:0]     data;
  logic [RESPONSE_BITS-1:0] response;

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // request register, whose fields load every cycle because the valid qualifies them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_request_valid <= 1'b0;
      reg_request_write <= 1'b0;
      address <= '0;
      data <= '0;
    end else begin
      reg_request_valid <= request_valid;
      reg_request_write <= request_write;
      address <= request_address;
      data <= request_data;
    end
  end

  assign reg_request_address = REG_ADDRESS_BITS'(address);
  assign reg_request_data = REG_DATA_BITS'(data);

  // response register, held until the next response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response <= '0;
    end else if (reg_response_valid) begin
      response <= reg_response_data;
    end
  end

  assign response_data = REG_DATA_BITS'(response);

endmodule
