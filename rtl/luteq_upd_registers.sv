module luteq_upd_registers
  import luteq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS
)(
  input  logic                             clk,
  input  logic                             rst_n,

  // register bus
  input  logic                             reg_request_valid,
  input  logic                             reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0]      reg_request_address,
  input  logic [REG_DATA_BITS-1:0]         reg_request_data,
  output logic                             reg_response_valid,
  output logic [REG_DATA_BITS-1:0]         reg_response_data,

  // settings
  output logic [STEP_BITS-1:0]             step_next,
  output logic [MEAN_BITS-1:0]             mean_stage,
  output logic [HITS_BITS-1:0]             hit_stage,

  // configuration access
  output logic [BANKS-1:0]                 access_select,
  output logic                             access_preload,
  output logic [WORD_BITS-1:0]             access_word,
  input  logic [BANKS-1:0]                 access_taken,
  input  logic [BANKS-1:0]                 access_done,
  input  logic [BANKS-1:0][MEAN_BITS-1:0]  entry_mean,
  input  logic [BANKS-1:0][HITS_BITS-1:0]  entry_hits,

  // dropped updates
  input  logic [SYMBOLS-1:0]               update_valid,
  input  logic [BANKS-1:0]                 update_taken
);

  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_STEP = 8'h00;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_DROPPED = 8'h01;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_MEAN = 8'h02;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_HITS = 8'h03;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_ENTRY = 8'h04;
  localparam logic [STEP_BITS-1:0] STEP_RESET = 4'd6;
  localparam int PRELOAD_BIT = PATTERN_BITS;
  localparam int COUNT_BITS = $clog2(SYMBOLS + 1);

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [SYMBOLS-1:0] bits);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      count = count + COUNT_BITS'(bits[i]);
    end
    return count;
  endfunction

  logic [STEP_BITS-1:0]        step;
  logic                        request_valid;
  logic                        request_write;
  logic [REG_ADDRESS_BITS-1:0] request_address;
  logic [REG_DATA_BITS-1:0]    request_data;
  logic                        write_request;
  logic                        entry_command;
  logic                        plain;
  logic                        readback;
  logic [MEAN_BITS-1:0]        readback_mean;
  logic [HITS_BITS-1:0]        readback_hits;
  logic [COUNT_BITS-1:0]       dropped;
  logic [COUNTER_BITS:0]       dropped_sum;
  logic [COUNTER_BITS-1:0]     dropped_total;
  logic [COUNTER_BITS-1:0]     dropped_total_next;
  logic [REG_DATA_BITS-1:0]    read_value;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  assign write_request = request_valid & request_write;
  assign entry_command = write_request & (request_address == ADDRESS_ENTRY);
  assign plain = request_valid & ~entry_command;

  // step, also as it will be held in the next cycle
  assign step_next = (write_request & (request_address == ADDRESS_STEP)) ? request_data[STEP_BITS-1:0] : step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_RESET;
    end else begin
      step <= step_next;
    end
  end

  // entry of a finished readback
  always_comb begin
    readback_mean = '0;
    readback_hits = '0;
    for (int b = 0; b < BANKS; b++) begin
      readback_mean = readback_mean | ({MEAN_BITS{access_done[b]}} & entry_mean[b]);
      readback_hits = readback_hits | ({HITS_BITS{access_done[b]}} & entry_hits[b]);
    end
  end

  assign readback = (|access_done) & ~access_preload;

  // entry stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_stage <= '0;
      hit_stage <= '0;
    end else if (readback) begin
      mean_stage <= readback_mean;
      hit_stage <= readback_hits;
    end else begin
      if (write_request & (request_address == ADDRESS_MEAN)) begin
        mean_stage <= request_data[MEAN_BITS-1:0];
      end
      if (write_request & (request_address == ADDRESS_HITS)) begin
        hit_stage <= request_data[HITS_BITS-1:0];
      end
    end
  end

  // entry command, waiting at its bank until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_select <= '0;
      access_preload <= 1'b0;
      access_word <= '0;
    end else if (entry_command) begin
      access_select <= BANKS'(1) << request_data[BANK_BITS-1:0];
      access_preload <= request_data[PRELOAD_BIT];
      access_word <= request_data[PATTERN_BITS-1:BANK_BITS];
    end else if (|access_taken) begin
      access_select <= '0;
    end
  end

  // The drops of a decision cycle are registered at its end and added in the next cycle. A read takes
  // the value that the counter is about to hold, so it counts the drops of every cycle before its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= count_ones(update_valid) - count_ones(SYMBOLS'(update_taken));
    end
  end

  assign dropped_sum = {1'b0, dropped_total} + (COUNTER_BITS + 1)'(dropped);
  assign dropped_total_next = dropped_sum[COUNTER_BITS] ? '1 : dropped_sum[COUNTER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_total <= '0;
    end else begin
      dropped_total <= dropped_total_next;
    end
  end

  // response
  always_comb begin
    case (request_address)
      ADDRESS_STEP:    read_value = REG_DATA_BITS'(step);
      ADDRESS_DROPPED: read_value = REG_DATA_BITS'(dropped_total_next);
      ADDRESS_MEAN:    read_value = REG_DATA_BITS'(mean_stage);
      ADDRESS_HITS:    read_value = REG_DATA_BITS'(hit_stage);
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_response_valid <= 1'b0;
      reg_response_data <= '0;
    end else begin
      reg_response_valid <= plain | (|access_done);
      reg_response_data <= (plain & ~request_write) ? read_value : '0;
    end
  end

endmodule
