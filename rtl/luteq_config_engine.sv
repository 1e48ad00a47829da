module luteq_config_engine
  import luteq_pkg::*;
(
  input  logic                         clk,
  input  logic                         partition_reset_n,
  input  logic                         operational_next,

  // configuration stream
  input  logic [31:0]                  config_in_data,
  input  logic                         config_in_valid,
  output logic                         config_in_ready,
  output logic [31:0]                  config_out_data,
  output logic                         config_out_valid,
  input  logic                         config_out_ready,

  // tap apply
  input  logic                         apply_pending,
  input  logic                         apply_staged,
  output logic                         apply_request,

  // register bus masters, equalizers 0 to 3 and then the update partition
  output logic [EQS:0]                 request_valid,
  output logic                         request_write,
  output logic [REG_ADDRESS_BITS-1:0]  request_address,
  output logic [REG_DATA_BITS-1:0]     request_data,
  input  logic [EQS:0]                 response_valid,
  input  logic [EQS*REG_DATA_BITS-1:0] eq_response_data,
  input  logic [REG_DATA_BITS-1:0]     upd_response_data
);

  // opcodes
  localparam logic [3:0] OP_WRITE_TAP = 4'd1;
  localparam logic [3:0] OP_READ_TAP = 4'd2;
  localparam logic [3:0] OP_APPLY_TAPS = 4'd3;
  localparam logic [3:0] OP_WRITE_STEP = 4'd4;
  localparam logic [3:0] OP_READ_STEP = 4'd5;
  localparam logic [3:0] OP_PRELOAD = 4'd6;
  localparam logic [3:0] OP_READBACK = 4'd7;
  localparam logic [3:0] OP_READ_COUNTER = 4'd8;

  // response status, whose top bit is always zero
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  // update partition registers
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_STEP = 8'h00;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_DROPPED = 8'h01;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_MEAN_STAGE = 8'h02;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_HIT_STAGE = 8'h03;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDRESS_ENTRY_COMMAND = 8'h04;

  localparam int UPD_TARGET = EQS;

  typedef enum logic [1:0] {
    WAIT_HEADER = 2'b00,
    WAIT_DATA = 2'b01,
    EXECUTE = 2'b10,
    RESPOND = 2'b11
  } state_t;

  logic                     reset_n;
  state_t                   state;
  state_t                   state_next;
  logic                     starting;

  // packet
  logic [3:0]               opcode;
  logic [3:0]               tap_index;
  logic [1:0]               eq_select;
  logic                     tap_active;
  logic [9:0]               field;
  logic                     data_received;
  logic [MEAN_BITS-1:0]     mean;
  logic [HITS_BITS-1:0]     hits;

  // discarded words
  logic [1:0]               discard_add;
  logic [COUNTER_BITS-1:0]  discard_count;
  logic [COUNTER_BITS:0]    discard_sum;

  // execution
  logic                     apply_busy;
  logic                     packet_bad;
  logic [1:0]               status_now;
  logic [1:0]               status;
  logic [1:0]               request_count;
  logic [1:0]               requests_total;
  logic [1:0]               step;
  logic [EQS:0]             awaiting;
  logic [EQS:0]             request_targets;
  logic                     request_issue;
  logic                     finishing;

  // response
  logic [1:0]               response_words;
  logic [1:0]               status_current;
  logic [1:0]               words_total;
  logic [1:0]               word_position;
  logic                     last_word;
  logic                     word_offered;
  logic                     word_handed;
  logic [REG_DATA_BITS-1:0] first_value;
  logic [REG_DATA_BITS-1:0] word_value;
  logic [30:0]              response_word;

  // input buffer, oldest word first
  logic                     in_accept;
  logic                     in_first_valid;
  logic [31:0]              in_first;
  logic                     in_second_valid;
  logic                     in_second_next;
  logic [31:0]              in_second;

  // output buffer, oldest word in the port register
  logic [30:0]              out_word;
  logic                     out_second_valid;
  logic [30:0]              out_second;

  logic                     word_taken;
  logic                     header_in;
  logic                     preload_in;

  always_ff @(posedge clk) begin
    reset_n <= partition_reset_n;
  end

  // the engine takes no header while the output buffer still holds a response
  assign word_taken = in_first_valid & ~state[1] & ~config_out_valid;
  assign header_in = in_first[31];
  assign preload_in = in_first[30:27] == OP_PRELOAD;

  // packet sequence
  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (word_taken && header_in) begin
          state_next = preload_in ? WAIT_DATA : EXECUTE;
        end
      end
      WAIT_DATA: begin
        if (word_taken && header_in) begin
          state_next = preload_in ? WAIT_DATA : EXECUTE;
        end else if (word_taken && data_received) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (finishing) begin
          state_next = last_word ? WAIT_HEADER : RESPOND;
        end
      end
      default: begin
        if (word_handed && last_word) begin
          state_next = WAIT_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_HEADER;
    end else begin
      state <= state_next;
    end
  end

  // input buffer
  // a port word goes into a register through one select at most, and the
  // second entry loads whenever it is empty, so config_in_valid reaches only
  // the valid flops and config_in_ready
  assign in_accept = config_in_valid & config_in_ready;
  assign in_second_next = (in_second_valid | (in_accept & in_first_valid)) & ~word_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_first_valid <= 1'b0;
      in_second_valid <= 1'b0;
    end else begin
      in_first_valid <= in_second_valid | in_accept | (in_first_valid & ~word_taken);
      in_second_valid <= in_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_first_valid || word_taken) begin
      in_first <= in_second_valid ? in_second : config_in_data;
    end
    if (!in_second_valid) begin
      in_second <= config_in_data;
    end
  end

  // output buffer
  // config_out_ready reaches only the port register's enable and the valid flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_word <= '0;
      out_second_valid <= 1'b0;
    end else begin
      if (!config_out_valid || config_out_ready) begin
        out_word <= out_second_valid ? out_second : response_word;
      end
      out_second_valid <= config_out_valid & ~config_out_ready & (out_second_valid | word_handed);
    end
  end

  always_ff @(posedge clk) begin
    if (!out_second_valid) begin
      out_second <= response_word;
    end
  end

  // port flops
  // the incoming reset is the local one a cycle early, so both handshakes fall
  // in the first cycle of reset with no gate behind the flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_in_ready <= 1'b0;
      config_out_valid <= 1'b0;
    end else begin
      config_in_ready <= partition_reset_n & operational_next & ~in_second_next;
      config_out_valid <= partition_reset_n & (out_second_valid | word_handed | (config_out_valid & ~config_out_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starting <= 1'b0;
      data_received <= 1'b0;
      discard_add <= '0;
    end else begin
      starting <= (state_next == EXECUTE) && (state != EXECUTE);
      if (word_taken && header_in) begin
        data_received <= 1'b0;
      end else if (word_taken && state == WAIT_DATA) begin
        data_received <= 1'b1;
      end
      if (word_taken && header_in && state == WAIT_DATA) begin
        // a header abandons the partial packet
        discard_add <= data_received ? 2'd2 : 2'd1;
      end else if (word_taken && !header_in && state == WAIT_HEADER) begin
        discard_add <= 2'd1;
      end else begin
        discard_add <= 2'd0;
      end
    end
  end

  // header and data words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opcode <= '0;
      tap_index <= '0;
      eq_select <= '0;
      tap_active <= 1'b0;
      field <= '0;
    end else if (word_taken && header_in) begin
      opcode <= in_first[30:27];
      tap_index <= in_first[26:23];
      eq_select <= in_first[22:21];
      tap_active <= in_first[20];
      field <= in_first[9:0];
    end
  end

  // data words of a preload
  // each register follows the oldest buffered word while its word is awaited,
  // so the word taken is the last one loaded. a readback keeps its mean here in
  // the same way, from the registered response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mean <= '0;
    end else if (state == WAIT_DATA && !data_received) begin
      mean <= in_first[MEAN_BITS-1:0];
    end else if (state == EXECUTE && opcode == OP_READBACK && step == 2'd2) begin
      mean <= upd_response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hits <= '0;
    end else if (state == WAIT_DATA && data_received) begin
      hits <= in_first[HITS_BITS-1:0];
    end
  end

  // discarded-word counter, saturating
  assign discard_sum = {1'b0, discard_count} + (COUNTER_BITS + 1)'(discard_add);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_count <= '0;
    end else if (discard_sum[COUNTER_BITS]) begin
      discard_count <= '1;
    end else begin
      discard_count <= discard_sum[COUNTER_BITS-1:0];
    end
  end

  // pending apply, tested in the first cycle of a write tap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_busy <= 1'b0;
    end else begin
      apply_busy <= apply_pending | apply_request | apply_staged;
    end
  end

  assign apply_request = starting & (opcode == OP_APPLY_TAPS);

  // status, decided in the first cycle of execution
  always_comb begin
    case (opcode)
      OP_WRITE_TAP: packet_bad = tap_index >= 4'(TAPS);
      OP_READ_TAP: packet_bad = tap_index >= 4'(TAPS);
      OP_APPLY_TAPS: packet_bad = 1'b0;
      OP_WRITE_STEP: packet_bad = 1'b0;
      OP_READ_STEP: packet_bad = 1'b0;
      OP_PRELOAD: packet_bad = 1'b0;
      OP_READBACK: packet_bad = 1'b0;
      OP_READ_COUNTER: packet_bad = field[1];
      default: packet_bad = 1'b1;
    endcase
  end

  always_comb begin
    if (packet_bad) begin
      status_now = STATUS_BAD;
    end else if (opcode == OP_WRITE_TAP && apply_busy) begin
      status_now = STATUS_BUSY;
    end else begin
      status_now = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= STATUS_OK;
    end else if (starting) begin
      status <= status_now;
    end
  end

  // register-bus requests of each packet
  always_comb begin
    case (opcode)
      OP_WRITE_TAP: request_count = 2'd1;
      OP_READ_TAP: request_count = 2'd1;
      OP_WRITE_STEP: request_count = 2'd1;
      OP_READ_STEP: request_count = 2'd1;
      OP_PRELOAD: request_count = 2'd3;
      OP_READBACK: request_count = 2'd3;
      OP_READ_COUNTER: request_count = field[0] ? 2'd0 : 2'd1;
      default: request_count = 2'd0;
    endcase
  end

  assign requests_total = ((starting ? status_now : status) == STATUS_OK) ? request_count : 2'd0;

  always_comb begin
    request_targets = '0;
    request_targets[UPD_TARGET] = 1'b1;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    case (opcode)
      OP_WRITE_TAP: begin
        request_targets = {1'b0, {EQS{1'b1}}};
        request_write = 1'b1;
        request_address = {4'd0, tap_index};
        request_data = {{(REG_DATA_BITS - TAP_BITS){1'b0}}, field[TAP_BITS-1:0]};
      end
      OP_READ_TAP: begin
        request_targets = (EQS + 1)'(1) << eq_select;
        request_address = {3'd0, tap_active, tap_index};
      end
      OP_WRITE_STEP: begin
        request_write = 1'b1;
        request_address = ADDRESS_STEP;
        request_data = {{(REG_DATA_BITS - STEP_BITS){1'b0}}, field[STEP_BITS-1:0]};
      end
      OP_READ_STEP: begin
        request_address = ADDRESS_STEP;
      end
      OP_PRELOAD: begin
        request_write = 1'b1;
        if (step == 2'd0) begin
          request_address = ADDRESS_MEAN_STAGE;
          request_data = mean;
        end else if (step == 2'd1) begin
          request_address = ADDRESS_HIT_STAGE;
          request_data = {{(REG_DATA_BITS - HITS_BITS){1'b0}}, hits};
        end else begin
          request_address = ADDRESS_ENTRY_COMMAND;
          request_data = {{(REG_DATA_BITS - PATTERN_BITS - 1){1'b0}}, 1'b1, field};
        end
      end
      OP_READBACK: begin
        if (step == 2'd0) begin
          request_write = 1'b1;
          request_address = ADDRESS_ENTRY_COMMAND;
          request_data = {{(REG_DATA_BITS - PATTERN_BITS - 1){1'b0}}, 1'b0, field};
        end else if (step == 2'd1) begin
          request_address = ADDRESS_MEAN_STAGE;
        end else begin
          request_address = ADDRESS_HIT_STAGE;
        end
      end
      default: begin
        request_address = ADDRESS_DROPPED;
      end
    endcase
  end

  // one request outstanding, the next issued in the cycle after the last response was registered
  assign request_issue = (state == EXECUTE) && (awaiting == '0) && (step < requests_total);
  assign request_valid = request_issue ? request_targets : '0;

  // the last response loads the output in the cycle it is registered
  assign finishing = (state == EXECUTE) && (step == requests_total) && ((awaiting & ~response_valid) == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
      awaiting <= '0;
    end else if (state != EXECUTE) begin
      step <= '0;
      awaiting <= '0;
    end else begin
      step <= step + 2'(request_issue);
      awaiting <= (awaiting & ~response_valid) | request_valid;
    end
  end

  // response words
  always_comb begin
    case (opcode)
      OP_READ_TAP: response_words = 2'd1;
      OP_READ_STEP: response_words = 2'd1;
      OP_READBACK: response_words = 2'd2;
      OP_READ_COUNTER: response_words = 2'd1;
      default: response_words = 2'd0;
    endcase
  end

  always_comb begin
    case (opcode)
      OP_READ_TAP: first_value = eq_response_data[eq_select*REG_DATA_BITS +: REG_DATA_BITS];
      OP_READBACK: first_value = mean;
      OP_READ_COUNTER: first_value = field[0] ? discard_count : upd_response_data;
      default: first_value = upd_response_data;
    endcase
  end

  // the status word is handed over in the cycle that the last response is registered,
  // which for a packet with no request is also the cycle that decides the status
  assign status_current = starting ? status_now : status;
  assign words_total = (status_current == STATUS_OK) ? response_words : 2'd0;
  assign last_word = word_position == words_total;
  assign word_value = (word_position == 2'd1) ? first_value : upd_response_data;
  assign response_word = (word_position == 2'd0) ? {1'b1, opcode, status_current, 24'd0} : {7'd0, word_value};

  // the output buffer is empty when a packet finishes, because no header is taken before it empties
  assign word_offered = finishing | (state == RESPOND);
  assign word_handed = word_offered & ~out_second_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_position <= '0;
    end else if (word_handed) begin
      word_position <= last_word ? 2'd0 : word_position + 2'd1;
    end
  end

  // bit 26, the top bit of the status, is always zero and has no flop
  assign config_out_data = {out_word[30:26], 1'b0, out_word[25:0]};

endmodule
