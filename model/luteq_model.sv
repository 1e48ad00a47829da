module luteq_model
  import luteq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] sample_data,
  input  logic         sample_valid,
  output logic [79:0]  decision_data,
  output logic         decision_valid,
  input  logic [31:0]  config_in_data,
  input  logic         config_in_valid,
  output logic         config_in_ready,
  output logic [31:0]  config_out_data,
  output logic         config_out_valid,
  input  logic         config_out_ready
);

  localparam int SPAN = POST_TAPS + SYMBOLS + PRE_TAPS;
  localparam int ENTRIES = 1 << PATTERN_BITS;
  localparam logic [TAPS*8-1:0] RESET_TAPS = (TAPS*8)'(64) << (8 * PRE_TAPS);
  localparam logic [23:0] COUNTER_MAX = 24'hffffff;

  // operations in the bank pipeline
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_REFRESH = 3'd2;
  localparam logic [2:0] OP_PRELOAD = 3'd3;
  localparam logic [2:0] OP_READBACK = 3'd4;

  // register bus targets
  localparam logic [1:0] TARGET_EQ_ALL = 2'd0;
  localparam logic [1:0] TARGET_EQ_ONE = 2'd1;
  localparam logic [1:0] TARGET_UPDATE = 2'd2;

  // packet opcodes and status
  localparam logic [3:0] OPCODE_WRITE_TAP = 4'd1;
  localparam logic [3:0] OPCODE_READ_TAP = 4'd2;
  localparam logic [3:0] OPCODE_APPLY = 4'd3;
  localparam logic [3:0] OPCODE_WRITE_STEP = 4'd4;
  localparam logic [3:0] OPCODE_READ_STEP = 4'd5;
  localparam logic [3:0] OPCODE_PRELOAD = 4'd6;
  localparam logic [3:0] OPCODE_READBACK = 4'd7;
  localparam logic [3:0] OPCODE_READ_COUNTER = 4'd8;
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_BAD = 3'd2;

  typedef enum logic [2:0] {
    ENGINE_HEADER,
    ENGINE_DATA,
    ENGINE_START,
    ENGINE_ISSUE,
    ENGINE_WAIT,
    ENGINE_REPLY
  } engine_state_t;

  typedef struct packed {
    logic [1:0]  target;
    logic        write;
    logic [7:0]  address;
    logic [23:0] data;
  } request_t;

  function automatic logic [1:0] slice(int value);
    if (value < -64)
      return 2'd0;
    if (value < 0)
      return 2'd1;
    if (value < 64)
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic int level(logic [1:0] decision);
    return 64 * int'(decision) - 96;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [23:0] average(logic [23:0] mean, logic [8:0] error, logic [3:0] step);
    int target;
    int current;
    target = int'(signed'(error)) * (1 << MEAN_FRACTION);
    current = int'(signed'(mean));
    return 24'(current + ((target - current + (step == 0 ? 0 : (1 << (step - 1)) - 1)) >>> step));
  endfunction

  function automatic logic [7:0] refresh_correction(logic [23:0] mean);
    int rounded;
    rounded = (int'(signed'(mean)) + (1 << (MEAN_FRACTION - 1))) >>> MEAN_FRACTION;
    return 8'(clamp(-rounded, -128, 127));
  endfunction

  function automatic logic [23:0] add_saturated(logic [23:0] count, int amount);
    longint total;
    total = longint'(count) + longint'(amount);
    if (total > longint'(COUNTER_MAX))
      return COUNTER_MAX;
    return 24'(total);
  endfunction

  function automatic int request_total(logic [31:0] header);
    case (header[30:27])
      OPCODE_WRITE_TAP, OPCODE_READ_TAP, OPCODE_WRITE_STEP, OPCODE_READ_STEP: return 1;
      OPCODE_PRELOAD, OPCODE_READBACK: return 3;
      OPCODE_READ_COUNTER: return header[1:0] == 2'd0 ? 1 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic request_t request_for(logic [31:0] header, logic [23:0] first, logic [23:0] second, int index);
    request_t request;
    request = '0;
    case (header[30:27])
      OPCODE_WRITE_TAP: request = '{TARGET_EQ_ALL, 1'b1, {4'h0, header[26:23]}, {16'h0, header[7:0]}};
      OPCODE_READ_TAP: request = '{TARGET_EQ_ONE, 1'b0, {3'b000, header[20], header[26:23]}, 24'h0};
      OPCODE_WRITE_STEP: request = '{TARGET_UPDATE, 1'b1, 8'h00, {20'h0, header[3:0]}};
      OPCODE_READ_STEP: request = '{TARGET_UPDATE, 1'b0, 8'h00, 24'h0};
      OPCODE_PRELOAD:
        case (index)
          0: request = '{TARGET_UPDATE, 1'b1, 8'h02, first};
          1: request = '{TARGET_UPDATE, 1'b1, 8'h03, {8'h0, second[15:0]}};
          default: request = '{TARGET_UPDATE, 1'b1, 8'h04, {13'h0, 1'b1, header[9:0]}};
        endcase
      OPCODE_READBACK:
        case (index)
          0: request = '{TARGET_UPDATE, 1'b1, 8'h04, {13'h0, 1'b0, header[9:0]}};
          1: request = '{TARGET_UPDATE, 1'b0, 8'h02, 24'h0};
          default: request = '{TARGET_UPDATE, 1'b0, 8'h03, 24'h0};
        endcase
      OPCODE_READ_COUNTER: request = '{TARGET_UPDATE, 1'b0, 8'h01, 24'h0};
      default: request = '0;
    endcase
    return request;
  endfunction

  // reset path and sweep
  logic reset_meta;
  logic reset_sync;
  logic reset_top;
  logic reset_lane;
  logic [7:0] sweep_count;
  logic running;

  always_ff @(posedge clk) begin
    reset_meta <= rst_n;
    reset_sync <= reset_meta;
    reset_top <= reset_sync;
    reset_lane <= reset_top;
    if (!reset_lane)
      sweep_count <= '0;
    else if (sweep_count != 8'(SWEEP_CYCLES))
      sweep_count <= sweep_count + 8'd1;
  end

  assign running = reset_lane && sweep_count == 8'(SWEEP_CYCLES);

  // signals between the blocks
  logic apply_request;
  logic taps_busy;
  logic request_valid;
  request_t request;
  logic eq_response_valid;
  logic [23:0] eq_response_data;
  logic update_response_valid;
  logic [23:0] update_response_data;
  logic refresh_write_valid;
  logic [6:0] refresh_write_address;
  logic [63:0] refresh_write_data;
  logic e11_valid;
  logic [1:0] e11_decision [SYMBOLS];
  logic [9:0] e11_pattern [SYMBOLS];
  logic [8:0] e11_error [SYMBOLS];
  // corrected values are not a port, the model's own tests read them
  logic [8:0] e11_corrected [SYMBOLS];

  // sample framing and window stages W1 to W3
  logic in_valid;
  logic [SYMBOLS*8-1:0] in_frame;
  logic [SYMBOLS*8-1:0] current_frame;
  logic [POST_TAPS*8-1:0] tail;
  logic primed;
  logic apply_pending;
  logic [2:0] window_valid;
  logic [2:0] window_apply;
  logic [SPAN*8-1:0] window [3];
  logic issue;
  logic advance;

  assign issue = in_valid && primed;
  assign advance = window_valid[2];
  assign taps_busy = apply_pending || window_apply[0] || window_apply[1];

  always_ff @(posedge clk) begin
    if (!running) begin
      in_valid <= 1'b0;
      in_frame <= '0;
      current_frame <= '0;
      tail <= '0;
      primed <= 1'b0;
      apply_pending <= 1'b0;
      window_valid <= '0;
      window_apply <= '0;
      window[0] <= '0;
      window[1] <= '0;
      window[2] <= '0;
    end else begin
      in_valid <= sample_valid;
      in_frame <= sample_data;

      window_valid <= {window_valid[1:0], issue};
      window_apply <= {window_apply[1:0], issue && apply_pending};
      if (issue)
        window[0] <= {in_frame[PRE_TAPS*8-1:0], current_frame, tail};
      window[1] <= window[0];
      window[2] <= window[1];

      if (in_valid) begin
        current_frame <= in_frame;
        tail <= current_frame[SYMBOLS*8-1 -: POST_TAPS*8];
        primed <= 1'b1;
      end

      // an apply that arrives with an issuing edge stays pending for the next set
      if (apply_request)
        apply_pending <= 1'b1;
      else if (issue)
        apply_pending <= 1'b0;
    end
  end

  // equalizers
  logic [TAPS*8-1:0] shadow_taps;
  logic [TAPS*8-1:0] active_taps;
  logic eq_request_valid;
  request_t eq_request;

  // the stages are written with blocking assignments from E10 down to E1, so each takes
  // its predecessor's old value. The forty copies always hold equal words, so one table
  // stands for them.
  logic [10:1] stage_valid;
  logic [7:0] e1_samples [SPAN];
  logic [7:0] stage_y [2:9][SYMBOLS];
  logic [1:0] e7_tentative [SYMBOLS];
  logic [1:0] e8_tentative [SYMBOLS];
  logic [9:0] e8_pattern [SYMBOLS];
  logic [7:0] e8_correction [SYMBOLS];
  logic [9:0] e9_pattern [SYMBOLS];
  logic [7:0] e9_correction [SYMBOLS];
  logic [9:0] e10_pattern [SYMBOLS];
  logic [1:0] e10_decision [SYMBOLS];
  logic [8:0] e10_error [SYMBOLS];
  logic [8:0] e10_corrected [SYMBOLS];
  logic [7:0] copy_table [ENTRIES];

  always_ff @(posedge clk) begin
    if (!running) begin
      shadow_taps <= RESET_TAPS;
      active_taps <= RESET_TAPS;
      eq_request_valid <= 1'b0;
      eq_request <= '0;
      eq_response_valid <= 1'b0;
      eq_response_data <= '0;
      e11_valid <= 1'b0;
      for (int i = 0; i < SYMBOLS; i++) begin
        e11_decision[i] <= '0;
        e11_pattern[i] <= '0;
        e11_error[i] <= '0;
        e11_corrected[i] <= '0;
      end
      stage_valid = '0;
      for (int n = 0; n < SPAN; n++)
        e1_samples[n] = '0;
      for (int i = 0; i < SYMBOLS; i++) begin
        for (int stage = 2; stage <= 9; stage++)
          stage_y[stage][i] = '0;
        e7_tentative[i] = 2'd2;
        e8_tentative[i] = 2'd2;
        e8_pattern[i] = '0;
        e8_correction[i] = '0;
        e9_pattern[i] = '0;
        e9_correction[i] = '0;
        e10_pattern[i] = '0;
        e10_decision[i] = '0;
        e10_error[i] = '0;
        e10_corrected[i] = '0;
      end
      for (int entry = 0; entry < ENTRIES; entry++)
        copy_table[entry] = '0;
    end else begin
      // register bus, tap registers
      eq_request_valid <= request_valid && request.target != TARGET_UPDATE;
      eq_request <= request;
      eq_response_valid <= eq_request_valid;
      eq_response_data <= '0;
      if (eq_request_valid) begin
        if (eq_request.write) begin
          if (eq_request.address < 8'(TAPS))
            shadow_taps[8*eq_request.address[3:0] +: 8] <= eq_request.data[7:0];
        end else if (eq_request.address[7:4] == 4'h0 && eq_request.address[3:0] < 4'(TAPS)) begin
          eq_response_data <= {16'h0, shadow_taps[8*eq_request.address[3:0] +: 8]};
        end else if (eq_request.address[7:4] == 4'h1 && eq_request.address[3:0] < 4'(TAPS)) begin
          eq_response_data <= {16'h0, active_taps[8*eq_request.address[3:0] +: 8]};
        end
      end

      e11_valid <= advance && stage_valid[10];

      if (advance) begin : advance_edge
        int taps [TAPS];
        logic [1:0] next_tentative [SYMBOLS];
        logic [1:0] stream [SYMBOLS+4];

        // E11 output registers
        e11_decision <= e10_decision;
        e11_pattern <= e10_pattern;
        e11_error <= e10_error;
        e11_corrected <= e10_corrected;

        // E10 correction, final slice, uncorrected error
        for (int i = 0; i < SYMBOLS; i++) begin
          int y;
          int yc;
          logic [1:0] final_decision;
          y = int'(signed'(stage_y[9][i]));
          yc = y + int'(signed'(e9_correction[i]));
          final_decision = slice(yc);
          e10_pattern[i] = e9_pattern[i];
          e10_decision[i] = final_decision;
          e10_error[i] = 9'(y - level(final_decision));
          e10_corrected[i] = 9'(yc);
        end

        // E9 correction, read when the pattern was formed
        for (int i = 0; i < SYMBOLS; i++) begin
          e9_pattern[i] = e8_pattern[i];
          e9_correction[i] = e8_correction[i];
        end

        // E8 patterns from frames k-1, k and k+1
        for (int i = 0; i < SYMBOLS; i++)
          next_tentative[i] = slice(int'(signed'(stage_y[6][i])));
        stream[0] = e8_tentative[SYMBOLS-2];
        stream[1] = e8_tentative[SYMBOLS-1];
        for (int i = 0; i < SYMBOLS; i++)
          stream[i+2] = e7_tentative[i];
        stream[SYMBOLS+2] = next_tentative[0];
        stream[SYMBOLS+3] = next_tentative[1];
        for (int i = 0; i < SYMBOLS; i++) begin
          e8_pattern[i] = {stream[i], stream[i+1], stream[i+2], stream[i+3], stream[i+4]};
          e8_tentative[i] = e7_tentative[i];
        end

        // E8 lookup, before this edge's refresh write
        for (int i = 0; i < SYMBOLS; i++)
          e8_correction[i] = copy_table[e8_pattern[i]];

        // E7 tentative decisions
        e7_tentative = next_tentative;

        // E2 to E5, y carried on to E9
        for (int stage = 9; stage > 2; stage--)
          stage_y[stage] = stage_y[stage-1];
        for (int j = 0; j < TAPS; j++)
          taps[j] = int'(signed'(active_taps[8*j +: 8]));
        for (int i = 0; i < SYMBOLS; i++) begin
          int sum;
          sum = 0;
          for (int j = 0; j < TAPS; j++)
            sum += taps[j] * int'(signed'(e1_samples[i + PRE_TAPS + POST_TAPS - j]));
          stage_y[2][i] = 8'(clamp((sum + 32) >>> 6, -128, 127));
        end

        // E1 window and tap apply
        for (int n = 0; n < SPAN; n++)
          e1_samples[n] = window[2][8*n +: 8];
        if (window_apply[2])
          active_taps <= shadow_taps;
        stage_valid = {stage_valid[9:1], 1'b1};
      end

      if (refresh_write_valid)
        for (int b = 0; b < 8; b++)
          copy_table[{refresh_write_address, 3'(b)}] = refresh_write_data[8*b +: 8];
    end
  end

  // update partition
  logic u1_valid;
  logic [9:0] u1_pattern [SYMBOLS];
  logic [8:0] u1_error [SYMBOLS];
  logic [5:0] pointer [BANKS];
  logic [2:0] op_kind [1:3][BANKS];
  logic [9:0] op_pattern [1:3][BANKS];
  logic [8:0] op_error [1:3][BANKS];
  logic [23:0] master_mean [ENTRIES];
  logic [15:0] master_hits [ENTRIES];
  logic [3:0] step;
  logic [23:0] dropped;
  logic [23:0] mean_stage;
  logic [15:0] hit_stage;
  logic access_pending;
  logic access_preload;
  logic [9:0] access_pattern;
  logic [9:0] refresh_pattern;
  logic [63:0] refresh_word;
  logic update_request_valid;
  request_t update_request;
  logic refresh_valid_a;
  logic refresh_valid_b;
  logic [6:0] refresh_address_a;
  logic [6:0] refresh_address_b;
  logic [63:0] refresh_data_a;
  logic [63:0] refresh_data_b;

  always_ff @(posedge clk) begin
    if (!running) begin
      u1_valid <= 1'b0;
      for (int i = 0; i < SYMBOLS; i++) begin
        u1_pattern[i] <= '0;
        u1_error[i] <= '0;
      end
      step <= 4'd6;
      dropped <= '0;
      mean_stage <= '0;
      hit_stage <= '0;
      access_pending <= 1'b0;
      access_preload <= 1'b0;
      access_pattern <= '0;
      refresh_pattern <= '0;
      update_request_valid <= 1'b0;
      update_request <= '0;
      update_response_valid <= 1'b0;
      update_response_data <= '0;
      refresh_valid_a <= 1'b0;
      refresh_valid_b <= 1'b0;
      refresh_write_valid <= 1'b0;
      refresh_address_a <= '0;
      refresh_address_b <= '0;
      refresh_write_address <= '0;
      refresh_data_a <= '0;
      refresh_data_b <= '0;
      refresh_write_data <= '0;
      refresh_word = '0;
      for (int b = 0; b < BANKS; b++) begin
        pointer[b] = '0;
        for (int stage = 1; stage <= 3; stage++) begin
          op_kind[stage][b] = OP_NONE;
          op_pattern[stage][b] = '0;
          op_error[stage][b] = '0;
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        master_mean[entry] = '0;
        master_hits[entry] = '0;
      end
    end else begin : update_cycle
      logic [SYMBOLS-1:0] requests [BANKS];
      int drops;

      // U1
      u1_valid <= e11_valid;
      u1_pattern <= e11_pattern;
      u1_error <= e11_error;

      // register bus
      update_request_valid <= request_valid && request.target == TARGET_UPDATE;
      update_request <= request;
      update_response_valid <= 1'b0;
      update_response_data <= '0;
      if (update_request_valid) begin
        if (update_request.write) begin
          case (update_request.address)
            8'h00: step <= update_request.data[3:0];
            8'h02: mean_stage <= update_request.data;
            8'h03: hit_stage <= update_request.data[15:0];
            8'h04: begin
              access_pending <= 1'b1;
              access_preload <= update_request.data[10];
              access_pattern <= update_request.data[9:0];
            end
            default: ;
          endcase
          if (update_request.address != 8'h04)
            update_response_valid <= 1'b1;
        end else begin
          update_response_valid <= 1'b1;
          case (update_request.address)
            8'h00: update_response_data <= {20'h0, step};
            8'h01: update_response_data <= dropped;
            8'h02: update_response_data <= mean_stage;
            8'h03: update_response_data <= {8'h0, hit_stage};
            default: ;
          endcase
        end
      end

      // operations decided three cycles ago act on a table that already holds every earlier
      // decision's result, which is what the forwarding gives.
      refresh_valid_a <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        logic [9:0] p;
        p = op_pattern[3][b];
        case (op_kind[3][b])
          OP_UPDATE: begin
            master_mean[p] = average(master_mean[p], op_error[3][b], step);
            if (master_hits[p] != 16'hffff)
              master_hits[p] = master_hits[p] + 16'd1;
          end
          OP_REFRESH: begin
            refresh_word[8*p[2:0] +: 8] = refresh_correction(master_mean[p]);
            if (p[2:0] == 3'd7) begin
              refresh_valid_a <= 1'b1;
              refresh_address_a <= p[9:3];
              refresh_data_a <= refresh_word;
            end
          end
          OP_PRELOAD: begin
            master_mean[p] = mean_stage;
            master_hits[p] = hit_stage;
            update_response_valid <= 1'b1;
          end
          OP_READBACK: begin
            mean_stage <= master_mean[p];
            hit_stage <= master_hits[p];
            update_response_valid <= 1'b1;
          end
          default: ;
        endcase
      end
      for (int b = 0; b < BANKS; b++) begin
        op_kind[3][b] = op_kind[2][b];
        op_pattern[3][b] = op_pattern[2][b];
        op_error[3][b] = op_error[2][b];
        op_kind[2][b] = op_kind[1][b];
        op_pattern[2][b] = op_pattern[1][b];
        op_error[2][b] = op_error[1][b];
      end

      // U2 bank decisions: refresh, then a waiting access, then round robin
      for (int b = 0; b < BANKS; b++)
        requests[b] = '0;
      if (u1_valid)
        for (int i = 0; i < SYMBOLS; i++)
          requests[u1_pattern[i][3:0]][i] = 1'b1;
      drops = 0;
      for (int b = 0; b < BANKS; b++) begin
        op_kind[1][b] = OP_NONE;
        op_pattern[1][b] = '0;
        op_error[1][b] = '0;
        if (refresh_pattern[3:0] == 4'(b)) begin
          op_kind[1][b] = OP_REFRESH;
          op_pattern[1][b] = refresh_pattern;
          drops += $countones(requests[b]);
        end else if (access_pending && access_pattern[3:0] == 4'(b)) begin
          op_kind[1][b] = access_preload ? OP_PRELOAD : OP_READBACK;
          op_pattern[1][b] = access_pattern;
          access_pending <= 1'b0;
          drops += $countones(requests[b]);
        end else if (requests[b] != '0) begin
          int winner;
          winner = -1;
          for (int k = 0; k < SYMBOLS && winner < 0; k++) begin
            int candidate;
            candidate = int'(pointer[b]) + k;
            if (candidate >= SYMBOLS)
              candidate -= SYMBOLS;
            if (requests[b][candidate])
              winner = candidate;
          end
          op_kind[1][b] = OP_UPDATE;
          op_pattern[1][b] = u1_pattern[winner];
          op_error[1][b] = u1_error[winner];
          pointer[b] = winner == SYMBOLS - 1 ? 6'd0 : 6'(winner + 1);
          drops += $countones(requests[b]) - 1;
        end
      end
      dropped <= add_saturated(dropped, drops);
      refresh_pattern <= refresh_pattern + 10'd1;

      // refresh word to the copies
      refresh_valid_b <= refresh_valid_a;
      refresh_address_b <= refresh_address_a;
      refresh_data_b <= refresh_data_a;
      refresh_write_valid <= refresh_valid_b;
      refresh_write_address <= refresh_address_b;
      refresh_write_data <= refresh_data_b;
    end
  end

  // configuration engine
  engine_state_t engine_state;
  logic [31:0] packet_header;
  logic [23:0] packet_first;
  logic [23:0] packet_second;
  logic packet_words;
  logic [2:0] packet_status;
  logic [1:0] request_index;
  logic [23:0] response_value [3];
  logic [1:0] reply_index;
  logic [23:0] discarded;
  logic [3:0] opcode;
  logic response_valid;
  logic [23:0] response_data;
  logic [1:0] reply_total;
  logic [31:0] reply_word;

  // port buffers, oldest word first
  logic [31:0] input_words [2];
  logic [1:0] input_count;
  logic [31:0] output_words [2];
  logic [1:0] output_count;

  assign opcode = packet_header[30:27];
  assign response_valid = eq_response_valid || update_response_valid;
  assign response_data = eq_response_valid ? eq_response_data : update_response_data;
  assign apply_request = running && engine_state == ENGINE_START && opcode == OPCODE_APPLY;

  function automatic logic [1:0] reply_total_of(logic [3:0] code);
    case (code)
      OPCODE_READ_TAP, OPCODE_READ_STEP, OPCODE_READ_COUNTER: return 2'd2;
      OPCODE_READBACK: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  always_comb begin
    reply_total = packet_status == STATUS_OK ? reply_total_of(opcode) : 2'd1;
    case (reply_index)
      2'd0: reply_word = {1'b1, opcode, packet_status, 24'h0};
      2'd1: reply_word = {8'h0, opcode == OPCODE_READBACK ? response_value[1] : response_value[0]};
      default: reply_word = {8'h0, response_value[2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      engine_state <= ENGINE_HEADER;
      packet_header <= '0;
      packet_first <= '0;
      packet_second <= '0;
      packet_words <= 1'b0;
      packet_status <= STATUS_OK;
      request_index <= '0;
      response_value[0] <= '0;
      response_value[1] <= '0;
      response_value[2] <= '0;
      reply_index <= '0;
      discarded <= '0;
      request_valid <= 1'b0;
      request <= '0;
      input_words[0] <= '0;
      input_words[1] <= '0;
      input_count <= '0;
      output_words[0] <= '0;
      output_words[1] <= '0;
      output_count <= '0;
    end else begin : engine
      logic [31:0] word;
      logic take;
      logic [31:0] handed;
      logic hand;
      logic [31:0] in_queue [3];
      int in_size;
      logic [31:0] out_queue [3];
      int out_size;

      word = input_words[0];
      take = input_count != 0
          && ((engine_state == ENGINE_HEADER && output_count == 0) || engine_state == ENGINE_DATA);
      handed = reply_word;
      hand = 1'b0;
      request_valid <= 1'b0;
      case (engine_state)
        ENGINE_HEADER, ENGINE_DATA:
          if (take) begin
            if (word[31]) begin
              if (engine_state == ENGINE_DATA)
                discarded <= add_saturated(discarded, 1 + int'(packet_words));
              packet_header <= word;
              packet_words <= 1'b0;
              engine_state <= word[30:27] == OPCODE_PRELOAD ? ENGINE_DATA : ENGINE_START;
            end else if (engine_state == ENGINE_HEADER) begin
              discarded <= add_saturated(discarded, 1);
            end else if (!packet_words) begin
              packet_first <= word[23:0];
              packet_words <= 1'b1;
            end else begin
              packet_second <= word[23:0];
              engine_state <= ENGINE_START;
            end
          end

        ENGINE_START: begin : start
          logic bad;
          logic busy;
          logic [2:0] status;
          bad = opcode == 4'd0 || opcode > OPCODE_READ_COUNTER
             || ((opcode == OPCODE_WRITE_TAP || opcode == OPCODE_READ_TAP) && packet_header[26:23] >= 4'(TAPS))
             || (opcode == OPCODE_READ_COUNTER && packet_header[1:0] >= 2'd2);
          busy = !bad && opcode == OPCODE_WRITE_TAP && taps_busy;
          status = bad ? STATUS_BAD : busy ? STATUS_BUSY : STATUS_OK;
          packet_status <= status;
          response_value[0] <= discarded;
          reply_index <= '0;
          request_index <= '0;
          if (bad || busy || request_total(packet_header) == 0) begin
            // the status word goes to the empty output buffer at once
            hand = 1'b1;
            handed = {1'b1, opcode, status, 24'h0};
            reply_index <= 2'd1;
            engine_state <= (status == STATUS_OK && reply_total_of(opcode) > 2'd1) ? ENGINE_REPLY : ENGINE_HEADER;
          end else begin
            request_valid <= 1'b1;
            request <= request_for(packet_header, packet_first, packet_second, 0);
            engine_state <= ENGINE_WAIT;
          end
        end

        ENGINE_ISSUE: begin
          request_valid <= 1'b1;
          request <= request_for(packet_header, packet_first, packet_second, int'(request_index));
          engine_state <= ENGINE_WAIT;
        end

        ENGINE_WAIT:
          if (response_valid) begin
            response_value[request_index] <= response_data;
            if (int'(request_index) + 1 < request_total(packet_header)) begin
              request_index <= request_index + 2'd1;
              engine_state <= ENGINE_ISSUE;
            end else begin
              // the status word leaves in the cycle that the last response arrives
              hand = 1'b1;
              handed = {1'b1, opcode, packet_status, 24'h0};
              reply_index <= 2'd1;
              engine_state <= reply_total > 2'd1 ? ENGINE_REPLY : ENGINE_HEADER;
            end
          end

        ENGINE_REPLY:
          if (output_count < 2'd2) begin
            hand = 1'b1;
            reply_index <= reply_index + 2'd1;
            if (reply_index + 2'd1 == reply_total)
              engine_state <= ENGINE_HEADER;
          end

        default: engine_state <= ENGINE_HEADER;
      endcase

      // input buffer: the oldest word leaves when taken, a port word joins at the back
      in_size = 0;
      for (int k = 0; k < 2; k++)
        if (k < int'(input_count) && !(k == 0 && take)) begin
          in_queue[in_size] = input_words[k];
          in_size++;
        end
      if (config_in_valid && config_in_ready) begin
        in_queue[in_size] = config_in_data;
        in_size++;
      end
      for (int k = 0; k < 2; k++)
        if (k < in_size)
          input_words[k] <= in_queue[k];
      input_count <= 2'(in_size);

      // output buffer: the port takes the oldest word, the engine's word joins at the back
      out_size = 0;
      for (int k = 0; k < 2; k++)
        if (k < int'(output_count) && !(k == 0 && config_out_ready)) begin
          out_queue[out_size] = output_words[k];
          out_size++;
        end
      if (hand) begin
        out_queue[out_size] = handed;
        out_size++;
      end
      for (int k = 0; k < 2; k++)
        if (k < out_size)
          output_words[k] <= out_queue[k];
      output_count <= 2'(out_size);
    end
  end

  // decision collection, two stages
  logic [1:0] collect_valid;
  logic [SYMBOLS*2-1:0] collect_data [2];

  always_ff @(posedge clk) begin
    if (!running) begin
      collect_valid <= '0;
      collect_data[0] <= '0;
      collect_data[1] <= '0;
    end else begin
      collect_valid <= {collect_valid[0], e11_valid};
      for (int i = 0; i < SYMBOLS; i++)
        collect_data[0][2*i +: 2] <= e11_decision[i];
      collect_data[1] <= collect_data[0];
    end
  end

  // port qualifiers
  assign decision_data = collect_data[1];
  assign decision_valid = running && collect_valid[1];
  assign config_in_ready = running && input_count < 2'd2;
  assign config_out_valid = running && output_count != 2'd0;
  assign config_out_data = output_count != 2'd0 ? output_words[0] : 32'h0;

endmodule
