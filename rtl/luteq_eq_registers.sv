module luteq_eq_registers
  import luteq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // register bus
  input  logic                        reg_request_valid,
  input  logic                        reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_request_address,
  input  logic [TAP_BITS-1:0]         reg_request_data,
  output logic                        reg_response_valid,
  output logic [REG_DATA_BITS-1:0]    reg_response_data,

  // taps
  input  logic [TAPS*TAP_BITS-1:0]    shadow_taps,
  input  logic [TAPS*TAP_BITS-1:0]    active_taps,
  output logic [TAPS-1:0]             tap_write,
  output logic [TAP_BITS-1:0]         tap_write_data
);

  localparam logic [REG_ADDRESS_BITS-1:0] ACTIVE_BASE = 'h10;

  logic                        request_valid;
  logic                        request_write;
  logic [REG_ADDRESS_BITS-1:0] request_address;
  logic [TAP_BITS-1:0]         request_data;
  logic [TAP_BITS-1:0]         read_value;
  logic [TAP_BITS-1:0]         response_data;

  // request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_request_write;
    request_address <= reg_request_address;
    request_data <= reg_request_data;
  end

  // shadow tap writes
  for (genvar k = 0; k < TAPS; k++) begin : g_write
    assign tap_write[k] = request_valid & request_write & (request_address == REG_ADDRESS_BITS'(k));
  end

  assign tap_write_data = request_data;

  // reads, zero where no register lies
  always_comb begin
    read_value = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (request_address == REG_ADDRESS_BITS'(k)) begin
        read_value = shadow_taps[k*TAP_BITS +: TAP_BITS];
      end
      if (request_address == ACTIVE_BASE + REG_ADDRESS_BITS'(k)) begin
        read_value = active_taps[k*TAP_BITS +: TAP_BITS];
      end
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_response_valid <= 1'b0;
    end else begin
      reg_response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= request_write ? '0 : read_value;
  end

  assign reg_response_data = REG_DATA_BITS'(response_data);

endmodule
