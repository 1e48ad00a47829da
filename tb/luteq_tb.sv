module luteq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import luteq_pkg::TAPS;
  import luteq_pkg::PRE_TAPS;

  localparam int SYMBOLS = 40;
  localparam int SWEEP_CYCLES = 128;
  localparam int HELD_FRAMES = 11;
  localparam int DECISION_LATENCY = 7;
  localparam int UPDATE_LATENCY = 6;
  localparam int RING = 32;
  localparam int PATTERNS = 1024;
  localparam int BANKS = 16;
  localparam int MAX_TAPS = 9;
  localparam int COUNTER_MAX = 'hffffff;
  localparam int HITS_MAX = 65535;
  localparam int ERROR_LIMIT = 10;

  // the timing-recovery block presents 53.125 frames in 56.4 cycles
  localparam longint RATE_FRAMES = 2125;
  localparam longint RATE_CYCLES = 2256;

  localparam int OP_WRITE_TAP = 1;
  localparam int OP_READ_TAP = 2;
  localparam int OP_APPLY = 3;
  localparam int OP_WRITE_STEP = 4;
  localparam int OP_READ_STEP = 5;
  localparam int OP_PRELOAD = 6;
  localparam int OP_READBACK = 7;
  localparam int OP_READ_COUNTER = 8;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_BAD = 2;

  localparam int CHANNEL = 0;
  localparam int STIMULUS = 1;
  localparam int PACKETS = 2;
  localparam int HANDSHAKE = 3;

  // tap sets with the main cursor at index 2, the first one fitted to the channel below
  localparam int TAP_SETS = 3;
  localparam int TAP_SET [TAP_SETS][MAX_TAPS] = '{
    '{1, 8, 88, -29, -2, 8, -4, 0, 0},
    '{0, 4, 72, -20, 0, 4, -2, 0, 0},
    '{2, 10, 100, -36, -4, 10, -6, 2, 1}
  };

  // tap codes that between them give every Booth digit position all eight bit triplets
  localparam int CODES = 8;
  localparam int TAP_CODE [CODES] = '{-128, 127, 22, 35, 73, -75, -37, -20};

  // tap sets whose negative digits leave bit 8 of the tap offset low, unlike every code set above,
  // with a first tap of 32 or 40 and a small negative second one, so the low carries into column 9
  // meet a clear offset bit and a wrong one moves y by 8 at a slicer threshold
  localparam int OFFSET_SETS = 2;
  localparam int OFFSET_SET [OFFSET_SETS][MAX_TAPS] = '{
    '{32, -6, 48, -12, 6, 0, -4, 2, 0},
    '{40, -10, 56, -16, 8, -6, 4, -2, 1}
  };

  // ports

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [319:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic [31:0]  config_in_data = '0;
  logic         config_in_valid = 1'b0;
  logic         config_out_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic [79:0]  dut_decision_data;
  logic         dut_decision_valid;
  logic         dut_config_in_ready;
  logic [31:0]  dut_config_out_data;
  logic         dut_config_out_valid;

  logic [79:0]  model_decision_data;
  logic         model_decision_valid;
  logic         model_config_in_ready;
  logic [31:0]  model_config_out_data;
  logic         model_config_out_valid;

  luteq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .decision_data    (dut_decision_data),
    .decision_valid   (dut_decision_valid),
    .config_in_data   (config_in_data),
    .config_in_valid  (config_in_valid),
    .config_in_ready  (dut_config_in_ready),
    .config_out_data  (dut_config_out_data),
    .config_out_valid (dut_config_out_valid),
    .config_out_ready (config_out_ready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  luteq_model reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .decision_data    (model_decision_data),
    .decision_valid   (model_decision_valid),
    .config_in_data   (config_in_data),
    .config_in_valid  (config_in_valid),
    .config_in_ready  (model_config_in_ready),
    .config_out_data  (model_config_out_data),
    .config_out_valid (model_config_out_valid),
    .config_out_ready (config_out_ready)
  );

  // run control

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int first_error_cycle = -1;
  int cycle_limit = 1000000;

  real period_ns = 0.709;
  realtime high_time = 0.354;
  realtime low_time = 0.355;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // random streams

  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int unsigned random_word(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_between(int stream, int low, int high);
    return low + int'(random_word(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic logic [319:0] random_frame(int stream);
    logic [319:0] frame;
    for (int word = 0; word < 10; word++) begin
      frame[32*word +: 32] = random_word(stream);
    end
    return frame;
  endfunction

  // lane state, from rst_n as sampled at each rising edge

  int cycle = 0;
  logic [3:0] reset_samples = '0;
  int reset_edges = 0;
  bit lane_known = 1'b0;
  bit lane_reset = 1'b1;
  bit lane_entered_reset = 1'b0;
  int lane_life = -1;

  function automatic bit lane_normal();
    return lane_known && !lane_reset && lane_life >= SWEEP_CYCLES;
  endfunction

  function automatic int refresh_bank(int at_cycle);
    return (lane_life + (at_cycle - cycle) - SWEEP_CYCLES) & (BANKS - 1);
  endfunction

  // numbers

  function automatic logic [1:0] slice(int value);
    if (value < -64) return 2'd0;
    if (value < 0) return 2'd1;
    if (value < 64) return 2'd2;
    return 2'd3;
  endfunction

  function automatic int level(logic [1:0] decision);
    return -96 + 64 * int'(decision);
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int correction(int mean);
    return saturate(-((mean + 16384) >>> 15), -128, 127);
  endfunction

  function automatic int average(int mean, int error, int step);
    longint difference;
    difference = (longint'(error) <<< 15) - longint'(mean);
    if (step > 0) difference += (longint'(1) <<< (step - 1)) - 1;
    return int'(longint'(mean) + (difference >>> step));
  endfunction

  function automatic int sample_at(logic [319:0] frame, int index);
    return int'($signed(frame[8*index +: 8]));
  endfunction

  function automatic int signed24(logic [23:0] value);
    return int'($signed(value));
  endfunction

  function automatic int triplet(int code, int digit);
    logic [8:0] extended;
    extended = {8'(code), 1'b0};
    return int'(extended[2*digit +: 3]);
  endfunction

  // stimulus settings

  typedef enum int {TRAFFIC_OFF, TRAFFIC_FULL, TRAFFIC_RATE, TRAFFIC_SCRIPT, TRAFFIC_RANDOM} traffic_e;
  typedef enum int {DATA_CHANNEL, DATA_BINARY, DATA_CONSTANT, DATA_RANDOM} data_e;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_e;

  traffic_e traffic = TRAFFIC_OFF;
  data_e data_kind = DATA_CHANNEL;
  ready_e ready_mode = READY_HIGH;
  int ready_percent = 50;
  int constant_sample = 0;
  bit idle_noise = 1'b0;
  bit frame_at_sweep_end = 1'b0;
  longint rate_phase = 0;
  int script_segment = 0;
  int script_frames = 0;
  int script_gap = 0;
  int random_gap = 0;
  int random_gap_percent = 3;

  logic [1:0] channel_history [3] = '{2'd0, 2'd0, 2'd0};
  logic [1:0] channel_ahead = 2'd0;
  logic [319:0] offered_samples = '0;
  logic [79:0] offered_symbols = '0;

  // sample driver

  function automatic void make_channel_frame();
    logic [1:0] symbols [44];
    int amplitude [44];
    int sum;
    int offset;
    symbols[0] = channel_history[0];
    symbols[1] = channel_history[1];
    symbols[2] = channel_history[2];
    symbols[3] = channel_ahead;
    for (int n = 4; n < 44; n++) begin
      symbols[n] = 2'(random_word(CHANNEL) >> 7);
    end
    for (int n = 0; n < 44; n++) begin
      amplitude[n] = 2 * int'(symbols[n]) - 3;
    end

    // one pre-cursor, three post-cursors, an offset that depends on the symbol pattern
    for (int i = 0; i < SYMBOLS; i++) begin
      sum = -2 * amplitude[i + 4] + 22 * amplitude[i + 3] + 7 * amplitude[i + 2]
            + 3 * amplitude[i + 1] - amplitude[i];
      offset = (7 * int'(symbols[i + 2]) + 3 * int'(symbols[i + 3]) + 5 * int'(symbols[i + 4]) + 2) % 19 - 9;
      sum += offset + random_between(STIMULUS, -2, 2);
      offered_samples[8*i +: 8] = 8'(saturate(sum, -128, 127));
      offered_symbols[2*i +: 2] = symbols[i + 3];
    end
    channel_history[0] = symbols[40];
    channel_history[1] = symbols[41];
    channel_history[2] = symbols[42];
    channel_ahead = symbols[43];
  endfunction

  function automatic void make_frame();
    int value;
    case (data_kind)
      DATA_CHANNEL: make_channel_frame();
      DATA_BINARY: begin
        for (int i = 0; i < SYMBOLS; i++) begin
          value = random_between(STIMULUS, 84, 108);
          if ((random_word(STIMULUS) & 32'h100) != 0) value = -value;
          offered_samples[8*i +: 8] = 8'(value);
          offered_symbols[2*i +: 2] = slice(value);
        end
      end
      DATA_RANDOM: begin
        offered_samples = random_frame(STIMULUS);
        for (int i = 0; i < SYMBOLS; i++) offered_symbols[2*i +: 2] = slice(sample_at(offered_samples, i));
      end
      default: begin
        for (int i = 0; i < SYMBOLS; i++) begin
          offered_samples[8*i +: 8] = 8'(constant_sample);
          offered_symbols[2*i +: 2] = slice(constant_sample);
        end
      end
    endcase
  endfunction

  task automatic drive_samples();
    bit valid;
    valid = 1'b0;
    case (traffic)
      TRAFFIC_FULL: valid = 1'b1;
      TRAFFIC_RATE: begin
        valid = ((rate_phase + 1) * RATE_FRAMES) / RATE_CYCLES != (rate_phase * RATE_FRAMES) / RATE_CYCLES;
        rate_phase++;
      end
      TRAFFIC_SCRIPT: begin
        // a round puts every run of 1 to 12 frames before every gap of 1 to 3 cycles and
        // ends with 4 frames and a gap; its 311 cycles and 238 frames move the next round
        // by 7 against both the 8-cycle refresh word and the 11 held frames
        if (script_frames == 0 && script_gap == 0) begin
          if (script_segment % 37 == 36) begin
            script_gap = 1;
            script_frames = 4;
          end else begin
            script_gap = 1 + (script_segment % 37) % 3;
            script_frames = 1 + ((script_segment % 37) / 3) % 12;
          end
          script_segment++;
        end
        if (script_frames > 0) begin
          valid = 1'b1;
          script_frames--;
        end else begin
          script_gap--;
        end
      end
      TRAFFIC_RANDOM: begin
        if (random_gap > 0) begin
          random_gap--;
        end else if (random_between(STIMULUS, 0, 99) < random_gap_percent) begin
          random_gap = random_between(STIMULUS, 0, 2);
        end else begin
          valid = 1'b1;
        end
      end
      default: valid = 1'b0;
    endcase
    if (frame_at_sweep_end && lane_known && lane_life == SWEEP_CYCLES) valid = 1'b1;

    if (valid) begin
      make_frame();
      sample_data <= offered_samples;
    end else if (idle_noise) begin
      sample_data <= random_frame(STIMULUS);
    end
    sample_valid <= valid;
  endtask

  // configuration driver

  typedef struct packed {
    logic [31:0] word;
    int delay;
  } offer_t;

  offer_t offer_queue [$];
  bit offering = 1'b0;
  int offer_wait = -1;
  bit in_transfer = 1'b0;
  bit out_transfer = 1'b0;

  task automatic drive_config_in();
    if (offering && in_transfer) begin
      void'(offer_queue.pop_front());
      offering = 1'b0;
      offer_wait = -1;
    end
    if (!offering && offer_queue.size() > 0) begin
      if (offer_wait < 0) offer_wait = offer_queue[0].delay;
      if (offer_wait == 0) offering = 1'b1;
      else offer_wait--;
    end
    config_in_valid <= offering;
    config_in_data <= offering ? offer_queue[0].word : random_word(STIMULUS);
  endtask

  task automatic drive_config_out_ready();
    config_out_ready <= ready_mode == READY_HIGH
                        || (ready_mode == READY_RANDOM && random_between(HANDSHAKE, 0, 99) < ready_percent);
  endtask

  // one clock cycle of the bench: lane state, then the drivers, then the test resumes

  event cycle_started;

  always @(posedge clk) begin
    cycle++;
    reset_samples = {reset_samples[2:0], rst_n};
    if (reset_edges < 4) reset_edges++;
    lane_entered_reset = 1'b0;
    if (reset_edges == 4) begin
      if (!reset_samples[3]) begin
        lane_entered_reset = !lane_known || !lane_reset;
        lane_known = 1'b1;
        lane_reset = 1'b1;
        lane_life = -1;
      end else if (lane_known) begin
        lane_reset = 1'b0;
        lane_life++;
      end
    end
    if (errors >= ERROR_LIMIT || (errors > 0 && cycle > first_error_cycle + 200)) finish_run();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      finish_run();
    end
    drive_samples();
    drive_config_in();
    drive_config_out_ready();
    -> cycle_started;
  end

  task automatic step();
    @(cycle_started);
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // failures

  function automatic void fail(string message);
    errors++;
    if (first_error_cycle < 0) first_error_cycle = cycle;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d (lane cycle %0d): %s", cycle, lane_life, message);
  endfunction

  // expectations of the configuration engine

  typedef enum int {ENGINE_HEADER, ENGINE_DATA, ENGINE_BUSY} engine_e;
  typedef enum int {VALUE_NONE, VALUE_TAP, VALUE_STEP, VALUE_DROPPED} value_e;

  typedef struct packed {
    int opcode;
    int status;
    int length;
    logic [2:0][31:0] words;
  } response_t;

  engine_e engine = ENGINE_HEADER;
  logic [31:0] buffered_words [$];
  logic [31:0] packet_words [3];
  int packet_length = 0;
  int discarded = 0;

  bit response_active = 1'b0;
  int response_opcode = 0;
  bit response_status_open = 1'b0;
  bit response_either_status = 1'b0;
  int response_accepted = 0;
  int response_start = -1;
  int response_length = 0;
  int response_taken = 0;
  logic [31:0] response_expected [3];
  bit response_known [3];
  logic [31:0] response_words [3];
  bit response_offered = 1'b0;
  logic [31:0] response_previous = '0;
  value_e response_value = VALUE_NONE;
  int response_value_cycle = -1;
  int response_tap_index = 0;
  bit response_tap_active = 1'b0;

  response_t response_log [$];
  int packets_completed = 0;
  int packets_abandoned = 0;
  int responses_done = 0;
  int busy_responses = 0;
  int written_taps = 0;
  int values_checked = 0;
  int values_unknown = 0;
  int accesses_waited = 0;

  // taps, step and apply

  int shadow_taps [MAX_TAPS];
  int active_taps [MAX_TAPS];
  int frame_taps [MAX_TAPS];
  int frame_set = -1;
  bit apply_pending = 1'b0;
  int apply_set_cycle = -1;
  int busy_until = -1;
  int copy_cycles [$];
  int shadow_write_cycle = -1;
  int shadow_write_index = 0;
  int shadow_write_value = 0;
  int step_value = 6;
  int step_change_cycle = -1;
  int step_change_value = 6;

  // frames and decisions

  int frames_taken = 0;
  int decisions_seen = 0;
  int frames_total = 0;
  int decisions_total = 0;
  bit input_holds = 1'b0;
  int input_frame = 0;
  logic [319:0] sample_ring [RING];
  logic [79:0] symbol_ring [RING];
  bit channel_ring [RING];
  int set_ring [RING];
  int output_ring [RING][SYMBOLS];
  logic [1:0] tentative_ring [RING][SYMBOLS];

  int decision_due [$];
  logic [79:0] expect_value [$];
  logic [79:0] expect_sent [$];
  bit expect_symbols [$];

  int symbols_judged = 0;
  int stats_set = -1;
  int symbols_compared = 0;
  int symbol_errors = 0;

  // master table, correction copies and the events that move data between them

  int entry_mean [PATTERNS];
  int entry_hits [PATTERNS];
  int copy_correction [PATTERNS];
  logic [7:0] refresh_word [8];
  int pointer [BANKS];
  int dropped = 0;
  int last_drop_cycle = -1000;
  logic [9:0] pattern_ring [RING][SYMBOLS];
  int correction_ring [RING][SYMBOLS];

  typedef struct packed {
    int cycle;
    int frame;
  } frame_event_t;

  typedef struct packed {
    int cycle;
    int word;
    logic [63:0] corrections;
  } copy_write_t;

  typedef struct packed {
    int cycle;
    bit preload;
    logic [9:0] pattern;
    logic [23:0] mean;
    logic [15:0] hits;
  } access_t;

  frame_event_t lookups [$];
  frame_event_t batches [$];
  access_t accesses [$];
  copy_write_t copy_writes [$];

  // gaps seen, for the gap run's own coverage

  int valid_run = 0;
  int gap_run = 0;
  int gap_start_life = 0;
  int gap_start_frames = 0;
  int gap_run_before = 0;
  bit gap_phase_seen [3][8];
  bit gap_frames_seen [3][12];
  bit gap_pipeline_seen [3][HELD_FRAMES];

  // transfers in the first cycle after a sweep

  int sweep_end_words = 0;
  int sweep_end_frames = 0;

  // Booth digit triplets of the tap codes in use, per tap and digit

  bit triplet_seen [MAX_TAPS][4][8];
  int frames_since_apply = 0;

  // symbol rate window

  int figure_from = -1;
  int figure_to = -1;
  int figure_decisions = 0;

  function automatic int tap_set_of(int taps [MAX_TAPS]);
    bit same;
    same = 1'b1;
    for (int k = 0; k < TAPS; k++) begin
      if (taps[k] != ((k == PRE_TAPS) ? 64 : 0)) same = 1'b0;
    end
    if (same) return -1;
    for (int set = 0; set < TAP_SETS; set++) begin
      same = 1'b1;
      for (int k = 0; k < TAPS; k++) begin
        if (taps[k] != TAP_SET[set][k]) same = 1'b0;
      end
      if (same) return set;
    end
    return -2;
  endfunction

  function automatic void clear_lane();
    if (response_active || engine == ENGINE_DATA) packets_abandoned++;
    engine = ENGINE_HEADER;
    buffered_words.delete();
    packet_length = 0;
    discarded = 0;
    response_active = 1'b0;
    response_value = VALUE_NONE;
    for (int k = 0; k < MAX_TAPS; k++) begin
      shadow_taps[k] = (k == PRE_TAPS) ? 64 : 0;
      active_taps[k] = shadow_taps[k];
      frame_taps[k] = shadow_taps[k];
    end
    frame_set = -1;
    apply_pending = 1'b0;
    apply_set_cycle = -1;
    busy_until = -1;
    copy_cycles.delete();
    shadow_write_cycle = -1;
    step_value = 6;
    step_change_cycle = -1;
    frames_taken = 0;
    decisions_seen = 0;
    input_holds = 1'b0;
    decision_due.delete();
    expect_value.delete();
    expect_sent.delete();
    expect_symbols.delete();
    for (int p = 0; p < PATTERNS; p++) begin
      entry_mean[p] = 0;
      entry_hits[p] = 0;
      copy_correction[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) pointer[b] = 0;
    dropped = 0;
    lookups.delete();
    batches.delete();
    accesses.delete();
    copy_writes.delete();
    valid_run = 0;
    gap_run = 0;
  endfunction

  // equalizer of one frame, with the taps that the frame carries

  function automatic void equalize(int frame);
    logic [319:0] previous;
    logic [319:0] current;
    logic [319:0] following;
    int sum;
    int index;
    int value;
    previous = (frame == 0) ? '0 : sample_ring[(frame - 1) % RING];
    current = sample_ring[frame % RING];
    following = sample_ring[(frame + 1) % RING];
    for (int i = 0; i < SYMBOLS; i++) begin
      sum = 0;
      for (int j = 0; j < TAPS; j++) begin
        index = i + PRE_TAPS - j;
        if (index < 0) value = sample_at(previous, index + SYMBOLS);
        else if (index >= SYMBOLS) value = sample_at(following, index - SYMBOLS);
        else value = sample_at(current, index);
        sum += frame_taps[j] * value;
      end
      value = saturate((sum + 32) >>> 6, -128, 127);
      output_ring[frame % RING][i] = value;
      tentative_ring[frame % RING][i] = slice(value);
    end
    set_ring[frame % RING] = frame_set;
  endfunction

  function automatic logic [1:0] tentative(int frame, int index);
    if (index < 0) begin
      if (frame == 0) return 2'd2;
      return tentative_ring[(frame - 1) % RING][index + SYMBOLS];
    end
    if (index >= SYMBOLS) return tentative_ring[(frame + 1) % RING][index - SYMBOLS];
    return tentative_ring[frame % RING][index];
  endfunction

  function automatic void issue(int frame);
    if (apply_pending) begin
      apply_pending = 1'b0;
      busy_until = cycle + 2;
      copy_cycles.push_back(cycle + 3);
      for (int k = 0; k < MAX_TAPS; k++) frame_taps[k] = shadow_taps[k];
      frame_set = tap_set_of(shadow_taps);
      frames_since_apply = 0;
    end
    frames_since_apply++;
    if (frames_since_apply == 100) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int digit = 0; digit < 4; digit++) begin
          triplet_seen[k][digit][triplet(frame_taps[k], digit)] = 1'b1;
        end
      end
    end
    equalize(frame);
  endfunction

  // copy lookup of a frame, at the advance edge that loads it into E8

  function automatic void look_up(int frame);
    logic [9:0] pattern;
    for (int i = 0; i < SYMBOLS; i++) begin
      pattern = {tentative(frame, i - 2), tentative(frame, i - 1), tentative(frame, i),
                 tentative(frame, i + 1), tentative(frame, i + 2)};
      pattern_ring[frame % RING][i] = pattern;
      correction_ring[frame % RING][i] = copy_correction[pattern];
    end
  endfunction

  function automatic void count_drops(int count, int at_cycle);
    if (count == 0) return;
    dropped = (dropped + count > COUNTER_MAX) ? COUNTER_MAX : dropped + count;
    last_drop_cycle = at_cycle;
  endfunction

  function automatic int step_at(int at_cycle);
    if (step_change_cycle >= 0 && at_cycle > step_change_cycle) return step_change_value;
    return step_value;
  endfunction

  function automatic void perform_access(access_t access);
    int pattern;
    pattern = int'(access.pattern);
    if (access.preload) begin
      entry_mean[pattern] = signed24(access.mean);
      entry_hits[pattern] = int'(access.hits);
    end else if (response_active && response_opcode == OP_READBACK) begin
      response_known[1] = 1'b1;
      response_expected[1] = {8'h00, 24'(entry_mean[pattern])};
      response_known[2] = 1'b1;
      response_expected[2] = {16'h0000, 16'(entry_hits[pattern])};
    end
  endfunction

  // the banks' decisions in one cycle: refresh, configuration access, round robin

  function automatic void decide_banks();
    frame_event_t batch;
    access_t access;
    bit have_batch;
    bit have_access;
    int requests [BANKS];
    int pattern [SYMBOLS];
    int error [SYMBOLS];
    logic [79:0] value;
    int refreshed;
    int output_value;
    int decision;
    int winner;
    int candidate;
    int frame;

    // refresh read, and the copy word that it completes
    refreshed = (lane_life - SWEEP_CYCLES) & (PATTERNS - 1);
    refresh_word[refreshed % 8] = 8'(correction(entry_mean[refreshed]));
    if (refreshed % 8 == 7) begin
      copy_write_t write;
      write.cycle = cycle + 6;
      write.word = refreshed / 8;
      for (int j = 0; j < 8; j++) write.corrections[8*j +: 8] = refresh_word[j];
      copy_writes.push_back(write);
    end
    refreshed = refreshed & (BANKS - 1);

    have_batch = batches.size() > 0 && batches[0].cycle == cycle;
    have_access = accesses.size() > 0 && accesses[0].cycle == cycle;
    if (have_batch) batch = batches.pop_front();
    if (have_access) access = accesses.pop_front();
    if (!have_batch && !have_access) return;
    if (have_access && int'(access.pattern[3:0]) == refreshed) fail("bench: access decided against the refresh");

    // final decisions and errors of the frame whose updates arrive now
    for (int b = 0; b < BANKS; b++) requests[b] = 0;
    if (have_batch) begin
      frame = batch.frame % RING;
      for (int i = 0; i < SYMBOLS; i++) begin
        pattern[i] = int'(pattern_ring[frame][i]);
        output_value = output_ring[frame][i];
        decision = int'(slice(output_value + correction_ring[frame][i]));
        error[i] = output_value - level(2'(decision));
        value[2*i +: 2] = 2'(decision);
        requests[pattern[i] & (BANKS - 1)]++;
      end
      expect_value.push_back(value);
      expect_sent.push_back(symbol_ring[frame]);
      expect_symbols.push_back(channel_ring[frame] && stats_set >= 0 && set_ring[frame] == stats_set);
    end

    for (int b = 0; b < BANKS; b++) begin
      if (b == refreshed) begin
        count_drops(requests[b], cycle);
      end else if (have_access && int'(access.pattern[3:0]) == b) begin
        count_drops(requests[b], cycle);
        perform_access(access);
      end else if (requests[b] > 0) begin
        winner = -1;
        for (int offset = 0; offset < SYMBOLS && winner < 0; offset++) begin
          candidate = (pointer[b] + offset) % SYMBOLS;
          if ((pattern[candidate] & (BANKS - 1)) == b) winner = candidate;
        end
        pointer[b] = (winner + 1) % SYMBOLS;
        count_drops(requests[b] - 1, cycle);
        entry_mean[pattern[winner]] = average(entry_mean[pattern[winner]], error[winner], step_at(cycle + 3));
        if (entry_hits[pattern[winner]] < HITS_MAX) entry_hits[pattern[winner]]++;
      end
    end
  endfunction

  // packets as the engine parses them

  function automatic void set_response(int status, int length, int start);
    response_length = length;
    response_start = start;
    response_status_open = 1'b0;
    response_expected[0] = {1'b1, 4'(response_opcode), 3'(status), 24'h000000};
    response_known[0] = 1'b1;
  endfunction

  function automatic void complete_packet();
    logic [31:0] header;
    int opcode;
    int index;
    int decided;
    access_t access;

    header = packet_words[0];
    opcode = int'(header[30:27]);
    engine = ENGINE_BUSY;
    packets_completed++;
    response_active = 1'b1;
    response_opcode = opcode;
    response_accepted = cycle;
    response_taken = 0;
    response_offered = 1'b0;
    response_either_status = 1'b0;
    response_value = VALUE_NONE;
    response_value_cycle = -1;
    for (int w = 0; w < 3; w++) begin
      response_known[w] = 1'b0;
      response_expected[w] = '0;
    end

    case (opcode)
      OP_WRITE_TAP: begin
        response_tap_index = int'(header[26:23]);
        response_tap_active = 1'b0;
        response_status_open = 1'b1;
        response_start = -1;
        response_length = 1;
      end
      OP_READ_TAP: begin
        index = int'(header[26:23]);
        if (index >= TAPS) begin
          set_response(STATUS_BAD, 1, cycle + 2);
        end else begin
          set_response(STATUS_OK, 2, cycle + 5);
          response_value = VALUE_TAP;
          response_value_cycle = cycle + 3;
          response_tap_index = index;
          response_tap_active = header[20];
        end
      end
      OP_APPLY: begin
        set_response(STATUS_OK, 1, cycle + 2);
        apply_set_cycle = cycle + 1;
      end
      OP_WRITE_STEP: begin
        set_response(STATUS_OK, 1, cycle + 5);
        step_change_cycle = cycle + 3;
        step_change_value = int'(header[3:0]);
      end
      OP_READ_STEP: begin
        set_response(STATUS_OK, 2, cycle + 5);
        response_value = VALUE_STEP;
        response_value_cycle = cycle + 3;
      end
      OP_PRELOAD, OP_READBACK: begin
        access.preload = opcode == OP_PRELOAD;
        access.pattern = header[9:0];
        access.mean = packet_words[1][23:0];
        access.hits = packet_words[2][15:0];
        decided = cycle + (access.preload ? 12 : 4);
        if (refresh_bank(decided) == int'(header[3:0])) begin
          decided++;
          accesses_waited++;
        end
        access.cycle = decided;
        accesses.push_back(access);
        if (access.preload) set_response(STATUS_OK, 1, decided + 5);
        else set_response(STATUS_OK, 3, decided + 13);
      end
      OP_READ_COUNTER: begin
        case (header[1:0])
          2'd0: begin
            set_response(STATUS_OK, 2, cycle + 5);
            response_value = VALUE_DROPPED;
            response_value_cycle = cycle + 3;
          end
          2'd1: begin
            set_response(STATUS_OK, 2, cycle + 2);
            response_known[1] = 1'b1;
            response_expected[1] = {8'h00, 24'(discarded)};
          end
          default: set_response(STATUS_BAD, 1, cycle + 2);
        endcase
      end
      default: set_response(STATUS_BAD, 1, cycle + 2);
    endcase
  endfunction

  function automatic void discard(int count);
    discarded = (discarded + count > COUNTER_MAX) ? COUNTER_MAX : discarded + count;
  endfunction

  function automatic void start_packet(logic [31:0] word);
    packet_words[0] = word;
    packet_length = 1;
    if (int'(word[30:27]) == OP_PRELOAD) engine = ENGINE_DATA;
    else complete_packet();
  endfunction

  function automatic void accept_word(logic [31:0] word);
    case (engine)
      ENGINE_HEADER: begin
        if (!word[31]) discard(1);
        else start_packet(word);
      end
      ENGINE_DATA: begin
        if (word[31]) begin
          discard(packet_length);
          start_packet(word);
        end else begin
          packet_words[packet_length] = word;
          packet_length++;
          if (packet_length == 3) complete_packet();
        end
      end
      default: fail("word accepted while a packet is in progress");
    endcase
  endfunction

  // values that a packet reads in a given cycle

  function automatic void settle_response();
    bit busy;
    if (!response_active) return;
    if (response_status_open && cycle == response_accepted + 1) begin
      busy = apply_pending || cycle <= busy_until;
      if (response_tap_index >= TAPS) begin
        set_response(STATUS_BAD, 1, cycle + 1);
        response_either_status = busy;
      end else if (busy) begin
        set_response(STATUS_BUSY, 1, cycle + 1);
      end else begin
        set_response(STATUS_OK, 1, cycle + 4);
        shadow_write_cycle = cycle + 2;
        shadow_write_index = response_tap_index;
        shadow_write_value = int'($signed(packet_words[0][7:0]));
      end
    end
    if (response_value != VALUE_NONE && cycle == response_value_cycle) begin
      case (response_value)
        VALUE_TAP: begin
          response_known[1] = 1'b1;
          response_expected[1] = {24'h000000, 8'(response_tap_active ? active_taps[response_tap_index]
                                                                     : shadow_taps[response_tap_index])};
        end
        VALUE_STEP: begin
          response_known[1] = 1'b1;
          response_expected[1] = {28'h0000000, 4'(step_at(cycle))};
        end
        default: begin
          // the counter's own delay is not specified, so only a quiet counter is judged
          response_known[1] = last_drop_cycle < response_accepted - 6;
          response_expected[1] = {8'h00, 24'(dropped)};
        end
      endcase
    end
  endfunction

  // checks of one cycle

  function automatic void compare_model();
    if (dut_decision_valid !== model_decision_valid)
      fail($sformatf("decision_valid %b, model %b", dut_decision_valid, model_decision_valid));
    else if (dut_decision_valid && dut_decision_data !== model_decision_data)
      fail($sformatf("decision_data %h, model %h", dut_decision_data, model_decision_data));
    if (dut_config_in_ready !== model_config_in_ready)
      fail($sformatf("config_in_ready %b, model %b", dut_config_in_ready, model_config_in_ready));
    if (dut_config_out_valid !== model_config_out_valid)
      fail($sformatf("config_out_valid %b, model %b", dut_config_out_valid, model_config_out_valid));
    else if (dut_config_out_valid && dut_config_out_data !== model_config_out_data)
      fail($sformatf("config_out_data %h, model %h", dut_config_out_data, model_config_out_data));
  endfunction

  function automatic void check_decisions();
    bit due;
    logic [79:0] value;
    logic [79:0] sent;
    bit symbols;

    due = decision_due.size() > 0 && decision_due[0] == cycle;
    if (dut_decision_valid === 1'b1) begin
      decisions_seen++;
      decisions_total++;
    end
    if (dut_decision_valid !== due) begin
      fail($sformatf("decision_valid %b, bench expects %b", dut_decision_valid, due));
    end
    if (due) begin
      void'(decision_due.pop_front());
      value = expect_value.pop_front();
      sent = expect_sent.pop_front();
      symbols = expect_symbols.pop_front();
      if (dut_decision_data !== value) fail($sformatf("decision_data %h, bench expects %h", dut_decision_data, value));
      symbols_judged += SYMBOLS;
      for (int i = 0; i < SYMBOLS; i++) begin
        if (symbols) begin
          symbols_compared++;
          if (dut_decision_data[2*i +: 2] != sent[2*i +: 2]) symbol_errors++;
        end
      end
      if (cycle >= figure_from && cycle < figure_to) figure_decisions++;
    end
    if (decisions_seen > ((frames_taken > HELD_FRAMES) ? frames_taken - HELD_FRAMES : 0))
      fail("more decisions than frames");
  endfunction

  // two-word input buffer: a word accepted in this cycle can be taken from the next one,
  // and the engine takes a header only once the previous response has gone
  function automatic void check_config_in();
    bit ready;
    ready = buffered_words.size() < 2;
    if (dut_config_in_ready !== ready) fail($sformatf("config_in_ready %b, bench expects %b", dut_config_in_ready, ready));
    if (buffered_words.size() > 0 && engine != ENGINE_BUSY) accept_word(buffered_words.pop_front());
    if (in_transfer) buffered_words.push_back(config_in_data);
  endfunction

  function automatic void check_config_out();
    logic [31:0] word;
    response_t entry;

    if (!response_active) begin
      if (dut_config_out_valid) fail("response word with no packet in progress");
      return;
    end
    if (response_status_open || cycle < response_start) begin
      if (dut_config_out_valid) fail($sformatf("response word before cycle %0d", response_start));
      return;
    end
    if (!dut_config_out_valid) begin
      fail($sformatf("response word %0d of opcode %0d not offered", response_taken, response_opcode));
      return;
    end

    word = dut_config_out_data;
    if (response_offered && word != response_previous) fail("response word changed before it was taken");
    if (response_taken == 0) begin
      if (response_either_status) begin
        if (word != {1'b1, 4'(response_opcode), 3'(STATUS_BAD), 24'h0} && word != {1'b1, 4'(response_opcode), 3'(STATUS_BUSY), 24'h0})
          fail($sformatf("status word %h, bench expects BAD or BUSY", word));
      end else if (word != response_expected[0]) begin
        fail($sformatf("status word %h, bench expects %h", word, response_expected[0]));
      end
    end else if (word[31:24] != 8'h00) begin
      fail($sformatf("data word %h has bits 31:24 set", word));
    end else if (response_known[response_taken]) begin
      if (word != response_expected[response_taken])
        fail($sformatf("data word %0d of opcode %0d is %h, bench expects %h", response_taken, response_opcode,
                       word, response_expected[response_taken]));
    end
    response_offered = 1'b1;
    response_previous = word;

    if (out_transfer) begin
      if (response_taken > 0) begin
        if (response_known[response_taken]) values_checked++;
        else values_unknown++;
      end
      response_words[response_taken] = word;
      response_taken++;
      response_offered = 1'b0;
      if (response_taken == response_length) begin
        entry.opcode = response_opcode;
        entry.status = int'(response_words[0][26:24]);
        entry.length = response_length;
        for (int w = 0; w < 3; w++) entry.words[w] = (w < response_length) ? response_words[w] : '0;
        response_log.push_back(entry);
        responses_done++;
        if (entry.status == STATUS_BUSY) busy_responses++;
        if (entry.opcode == OP_WRITE_TAP && entry.status == STATUS_OK) written_taps++;
        response_active = 1'b0;
        engine = ENGINE_HEADER;
      end
    end
  endfunction

  function automatic void take_frame();
    int frame;
    if (!sample_valid) begin
      if (gap_run == 0) begin
        gap_start_life = lane_life;
        gap_start_frames = frames_taken;
        gap_run_before = valid_run;
      end
      gap_run++;
      return;
    end

    if (gap_run >= 1 && gap_run <= 3) begin
      gap_phase_seen[gap_run - 1][gap_start_life % 8] = 1'b1;
      if (gap_run_before >= 1 && gap_run_before <= 12) gap_frames_seen[gap_run - 1][gap_run_before - 1] = 1'b1;
      gap_pipeline_seen[gap_run - 1][gap_start_frames % HELD_FRAMES] = 1'b1;
    end
    if (gap_run > 0) valid_run = 0;
    gap_run = 0;
    valid_run++;

    frame = frames_taken;
    frames_taken++;
    frames_total++;
    sample_ring[frame % RING] = sample_data;
    symbol_ring[frame % RING] = offered_symbols;
    channel_ring[frame % RING] = data_kind == DATA_CHANNEL;
    if (frame >= HELD_FRAMES - 3) lookups.push_back(frame_event_t'{cycle + 4, frame - HELD_FRAMES + 3});
    if (frame >= HELD_FRAMES) begin
      batches.push_back(frame_event_t'{cycle + UPDATE_LATENCY, frame - HELD_FRAMES});
      decision_due.push_back(cycle + DECISION_LATENCY);
    end
  endfunction

  function automatic void end_of_cycle(bit arrived);
    if (input_holds && input_frame >= 1) issue(input_frame - 1);
    input_holds = arrived;
    if (arrived) input_frame = frames_taken - 1;

    if (apply_set_cycle == cycle) apply_pending = 1'b1;
    if (copy_cycles.size() > 0 && copy_cycles[0] == cycle) begin
      void'(copy_cycles.pop_front());
      for (int k = 0; k < MAX_TAPS; k++) active_taps[k] = shadow_taps[k];
    end
    if (shadow_write_cycle == cycle) shadow_taps[shadow_write_index] = shadow_write_value;
    if (step_change_cycle == cycle) begin
      step_value = step_change_value;
      step_change_cycle = -1;
    end

    // a lookup and a copy write at the same edge: the lookup gets the old word
    while (lookups.size() > 0 && lookups[0].cycle == cycle) begin
      look_up(lookups[0].frame);
      void'(lookups.pop_front());
    end
    decide_banks();
    while (copy_writes.size() > 0 && copy_writes[0].cycle == cycle) begin
      copy_write_t write;
      write = copy_writes.pop_front();
      for (int j = 0; j < 8; j++) copy_correction[8 * write.word + j] = int'($signed(write.corrections[8*j +: 8]));
    end
  endfunction

  function automatic void monitor_cycle();
    bit arrived;
    compare_model();
    if (lane_entered_reset) clear_lane();
    if (!lane_normal()) begin
      if (dut_decision_valid !== 1'b0) fail("decision_valid high in reset or sweep");
      if (dut_config_in_ready !== 1'b0) fail("config_in_ready high in reset or sweep");
      if (dut_config_out_valid !== 1'b0) fail("config_out_valid high in reset or sweep");
      return;
    end
    if (lane_life == SWEEP_CYCLES) begin
      if (in_transfer) sweep_end_words++;
      if (sample_valid) sweep_end_frames++;
    end
    settle_response();
    check_decisions();
    check_config_in();
    check_config_out();
    arrived = sample_valid;
    take_frame();
    end_of_cycle(arrived);
  endfunction

  always @(negedge clk) begin
    if (cycle > 0) begin
      in_transfer = config_in_valid && dut_config_in_ready;
      out_transfer = dut_config_out_valid && config_out_ready;
      if (lane_known) monitor_cycle();
    end
  end

  // end of a run

  function automatic void finish_run();
    $display("run %s seed %0d: %0d frames, %0d decisions, %0d packets (%0d abandoned), %0d values checked, %0d not judged",
             test_name, seed, frames_total, decisions_total, packets_completed, packets_abandoned, values_checked,
             values_unknown);
    $display("symbols judged by the bench %0d", symbols_judged);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // packets

  function automatic void offer(logic [31:0] word, int delay = 0);
    offer_t entry;
    entry.word = word;
    entry.delay = delay;
    offer_queue.push_back(entry);
  endfunction

  function automatic logic [31:0] header_word(int opcode, logic [26:0] fields);
    return {1'b1, 4'(opcode), fields};
  endfunction

  function automatic logic [26:0] spare_fields();
    return 27'(random_word(PACKETS));
  endfunction

  function automatic void send_write_tap(int index, int value, int delay = 0);
    logic [26:0] fields;
    fields = spare_fields();
    fields[26:23] = 4'(index);
    fields[7:0] = 8'(value);
    offer(header_word(OP_WRITE_TAP, fields), delay);
  endfunction

  function automatic void send_read_tap(int index, int equalizer, bit active);
    logic [26:0] fields;
    fields = spare_fields();
    fields[26:23] = 4'(index);
    fields[22:21] = 2'(equalizer);
    fields[20] = active;
    offer(header_word(OP_READ_TAP, fields));
  endfunction

  function automatic void send_apply();
    offer(header_word(OP_APPLY, spare_fields()));
  endfunction

  function automatic void send_write_step(int value);
    logic [26:0] fields;
    fields = spare_fields();
    fields[3:0] = 4'(value);
    offer(header_word(OP_WRITE_STEP, fields));
  endfunction

  function automatic void send_read_step();
    offer(header_word(OP_READ_STEP, spare_fields()));
  endfunction

  function automatic void send_preload(int pattern, int mean, int hits);
    logic [26:0] fields;
    fields = spare_fields();
    fields[9:0] = 10'(pattern);
    offer(header_word(OP_PRELOAD, fields));
    offer({1'b0, 7'(random_word(PACKETS)), 24'(mean)});
    offer({1'b0, 15'(random_word(PACKETS)), 16'(hits)});
  endfunction

  function automatic void send_readback(int pattern);
    logic [26:0] fields;
    fields = spare_fields();
    fields[9:0] = 10'(pattern);
    offer(header_word(OP_READBACK, fields));
  endfunction

  function automatic void send_read_counter(int select);
    logic [26:0] fields;
    fields = spare_fields();
    fields[1:0] = 2'(select);
    offer(header_word(OP_READ_COUNTER, fields));
  endfunction

  // partial packets cut by a header, and data words with no header
  function automatic void send_broken_packets();
    logic [26:0] fields;
    fields = spare_fields();
    fields[9:0] = 10'(random_word(PACKETS));
    offer(header_word(OP_PRELOAD, fields));
    send_read_counter(1);
    offer(header_word(OP_PRELOAD, fields));
    offer({1'b0, 31'(random_word(PACKETS))});
    send_read_counter(1);
    offer({1'b0, 31'(random_word(PACKETS))});
    offer({1'b0, 31'(random_word(PACKETS))}, 3);
    send_read_counter(1);
  endfunction

  function automatic void send_tap_set(int set);
    for (int k = 0; k < TAPS; k++) send_write_tap(k, TAP_SET[set][k]);
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (offer_queue.size() > 0 || buffered_words.size() > 0 || engine != ENGINE_HEADER || response_active
           || !lane_normal()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("configuration stream did not drain");
        finish_run();
      end
    end
  endtask

  task automatic wait_normal();
    while (!lane_normal()) step();
  endtask

  task automatic pulse_reset(real assert_phase, int low_edges, real release_phase);
    #(assert_phase * period_ns) rst_n = 1'b0;
    repeat (low_edges) step();
    #(release_phase * period_ns) rst_n = 1'b1;
  endtask

  function automatic response_t last_response();
    if (response_log.size() == 0) begin
      fail("no response logged");
      return '0;
    end
    return response_log[response_log.size() - 1];
  endfunction

  // runs

  task automatic test_workload();
    int pattern;
    data_kind = DATA_CHANNEL;
    stats_set = 0;
    send_tap_set(0);
    send_apply();
    wait_quiet();

    traffic = TRAFFIC_RATE;
    for (int block = 0; block < 12; block++) begin
      run(500);
      pattern = random_between(PACKETS, 0, PATTERNS - 1);
      send_readback(pattern);
      send_read_counter(0);
      send_read_step();
    end
    wait_quiet();

    traffic = TRAFFIC_FULL;
    step();
    figure_from = cycle + 32;
    figure_to = cycle + 1200;
    run(1200);
    traffic = TRAFFIC_OFF;
    run(40);
    send_read_counter(0);
    send_read_counter(1);
    for (int i = 0; i < 4; i++) send_readback(random_between(PACKETS, 0, PATTERNS - 1));
    wait_quiet();

    $display("FIGURE symbols_per_cycle %0.3f", 40.0 * figure_decisions / (figure_to - figure_from));
    $display("symbol errors %0d of %0d", symbol_errors, symbols_compared);
    if (figure_decisions == 0) fail("no decisions in the full-rate stretch");
    if (symbols_compared < 100000) fail("too few symbols compared with the transmitted ones");
    if (symbol_errors * 1000 > symbols_compared) fail("symbol error rate above one in a thousand");
  endtask

  task automatic test_gaps();
    int count;
    int patterns [$];
    response_t entry;

    data_kind = DATA_BINARY;
    idle_noise = 1'b1;
    traffic = TRAFFIC_SCRIPT;
    while (script_segment < 8 * 37) step();

    // long idle: the refresh passes the whole table while eleven frames wait
    traffic = TRAFFIC_OFF;
    run(1200);
    traffic = TRAFFIC_SCRIPT;
    run(500);
    traffic = TRAFFIC_OFF;
    run(20);

    // every pattern that binary symbols and the zero history can form
    for (int p = 0; p < PATTERNS; p++) begin
      bit binary;
      binary = 1'b1;
      for (int field = 0; field < 3; field++) begin
        if (p[2*field +: 2] != 2'd0 && p[2*field +: 2] != 2'd3) binary = 1'b0;
      end
      if (binary && (p[7:6] == 2'd0 || p[7:6] == 2'd3) && (p[9:8] == 2'd0 || p[9:8] == 2'd3 || p[9:8] == 2'd2))
        patterns.push_back(p);
      else if (binary && p[9:6] == 4'b1010)
        patterns.push_back(p);
    end
    foreach (patterns[i]) send_readback(patterns[i]);
    send_read_counter(0);
    wait_quiet(patterns.size() * 40 + 200);

    count = 0;
    foreach (response_log[i]) begin
      entry = response_log[i];
      if (entry.opcode == OP_READBACK && entry.status == STATUS_OK) count += int'(entry.words[2][15:0]);
    end
    $display("hits over %0d entries %0d, dropped %0d, updates sent %0d", patterns.size(), count,
             int'(last_response().words[1][23:0]), 40 * decisions_seen);
    if (count + int'(last_response().words[1][23:0]) != 40 * decisions_seen)
      fail("hits and drops do not account for every update exactly once");
    if (values_unknown > 0) fail("some values could not be judged");

    for (int g = 0; g < 3; g++) begin
      for (int phase = 0; phase < 8; phase++) begin
        if (!gap_phase_seen[g][phase]) fail($sformatf("no gap of %0d at refresh phase %0d", g + 1, phase));
      end
      for (int run_length = 0; run_length < 12; run_length++) begin
        if (!gap_frames_seen[g][run_length]) fail($sformatf("no gap of %0d after %0d frames", g + 1, run_length + 1));
      end
      for (int stage = 0; stage < HELD_FRAMES; stage++) begin
        if (!gap_pipeline_seen[g][stage]) fail($sformatf("no gap of %0d at pipeline phase %0d", g + 1, stage));
      end
    end
  endtask

  task automatic check_readback(response_t entry, int expected_correction);
    int mean;
    mean = signed24(entry.words[1][23:0]);
    if (entry.opcode != OP_READBACK || entry.status != STATUS_OK) begin
      fail("readback missing");
    end else if (correction(mean) != expected_correction) begin
      fail($sformatf("mean %0d gives correction %0d, not %0d", mean, correction(mean), expected_correction));
    end
  endtask

  task automatic test_bank_storm();
    response_t first;
    response_t second;

    // one pattern, all 40 updates on bank 15
    data_kind = DATA_CONSTANT;
    constant_sample = 100;
    traffic = TRAFFIC_FULL;
    run(2200);
    traffic = TRAFFIC_OFF;
    run(20);
    send_read_counter(0);
    send_readback('h3ff);
    send_readback('h2bf);
    send_readback('h2ff);
    wait_quiet();
    check_readback(response_log[response_log.size() - 3], -4);
    $display("dropped after the first storm %0d", int'(response_log[response_log.size() - 4].words[1][23:0]));

    // a second pattern at a faster step, then one more refresh pass to see it stay
    send_write_step(3);
    wait_quiet();
    constant_sample = 40;
    traffic = TRAFFIC_FULL;
    run(2200);
    traffic = TRAFFIC_OFF;
    run(20);
    send_read_counter(0);
    send_readback('h2aa);
    send_readback('h3ff);
    wait_quiet();
    first = response_log[response_log.size() - 2];
    check_readback(first, -8);
    check_readback(response_log[response_log.size() - 1], -4);

    traffic = TRAFFIC_FULL;
    run(1100);
    traffic = TRAFFIC_OFF;
    run(20);
    send_read_counter(0);
    send_readback('h2aa);
    wait_quiet();
    second = response_log[response_log.size() - 1];
    check_readback(second, -8);
    if (int'(second.words[2][15:0]) <= int'(first.words[2][15:0])) fail("the storm pattern took no updates");
    if (values_unknown > 0) fail("some values could not be judged");
  endtask

  task automatic test_table_access();
    int means [PATTERNS];
    int hits [PATTERNS];
    int order [PATTERNS];
    int pattern;
    int mean;
    response_t entry;

    // without traffic
    for (int p = 0; p < PATTERNS; p++) begin
      means[p] = signed24(24'(random_word(PACKETS)));
      hits[p] = random_between(PACKETS, 0, 65535);
      send_preload(p, means[p], hits[p]);
    end
    wait_quiet(PATTERNS * 30);
    response_log.delete();
    for (int p = 0; p < PATTERNS; p++) send_readback(p);
    wait_quiet(PATTERNS * 30);
    if (response_log.size() != PATTERNS) fail($sformatf("%0d readback responses, not %0d", response_log.size(), PATTERNS));
    for (int p = 0; p < PATTERNS && p < response_log.size(); p++) begin
      entry = response_log[p];
      if (entry.opcode != OP_READBACK || entry.status != STATUS_OK || signed24(entry.words[1][23:0]) != means[p]
          || int'(entry.words[2][15:0]) != hits[p])
        fail($sformatf("pattern %03h read back %h %h after preload %h %h", p, entry.words[1], entry.words[2],
                       24'(means[p]), 16'(hits[p])));
    end

    // with traffic, in another order so that other banks meet the refresh
    data_kind = DATA_CHANNEL;
    traffic = TRAFFIC_RATE;
    run(100);
    for (int i = 0; i < PATTERNS; i++) begin
      order[i] = (i * 37 + 11) % PATTERNS;
      pattern = order[i];
      means[pattern] = random_between(PACKETS, -4096, 4096) * 256;
      hits[pattern] = (i % 64 == 0) ? HITS_MAX : random_between(PACKETS, 0, HITS_MAX);
      send_preload(pattern, means[pattern], hits[pattern]);
    end
    wait_quiet(PATTERNS * 30);
    response_log.delete();
    for (int i = 0; i < PATTERNS; i++) send_readback(order[i]);
    wait_quiet(PATTERNS * 30);
    traffic = TRAFFIC_OFF;
    $display("%0d table accesses waited for the refresh", accesses_waited);
    if (accesses_waited < 100) fail("too few table accesses met the refresh");
    if (response_log.size() != PATTERNS) fail($sformatf("%0d readback responses, not %0d", response_log.size(), PATTERNS));
    for (int i = 0; i < PATTERNS && i < response_log.size(); i++) begin
      entry = response_log[i];
      pattern = order[i];
      mean = signed24(entry.words[1][23:0]);
      if (entry.opcode != OP_READBACK || entry.status != STATUS_OK || int'(entry.words[2][15:0]) < hits[pattern]
          || (int'(entry.words[2][15:0]) == hits[pattern] && hits[pattern] < HITS_MAX && mean != means[pattern]))
        fail($sformatf("pattern %03h read back %h %h after preload %h %h", pattern, entry.words[1], entry.words[2],
                       24'(means[pattern]), 16'(hits[pattern])));
    end
  endtask

  // a preload cut by the header of the next preload, once after its header and once after a data word,
  // with no frames moving, so that the readbacks give exactly the preloaded entries
  task automatic check_cut_preloads();
    logic [26:0] fields;
    int patterns [2] = '{'h1c3, 'h2e6};
    int means [2] = '{-'h2f00, 'h4a000};
    int hits [2] = '{'h0101, 'h3c3c};
    int discarded_before;
    int discarded_after;
    response_t entry;

    wait_quiet();
    response_log.delete();
    send_read_counter(1);
    for (int cut = 0; cut < 2; cut++) begin
      fields = spare_fields();
      fields[9:0] = 10'(patterns[cut]);
      offer(header_word(OP_PRELOAD, fields));
      if (cut == 1) offer({1'b0, 31'(random_word(PACKETS))});
      send_preload(patterns[cut], means[cut], hits[cut]);
    end
    send_read_counter(1);
    for (int cut = 0; cut < 2; cut++) send_readback(patterns[cut]);
    wait_quiet();

    if (response_log.size() != 6) begin
      fail($sformatf("%0d responses to the cut preloads, not 6", response_log.size()));
      return;
    end
    for (int index = 1; index < 3; index++) begin
      if (response_log[index].opcode != OP_PRELOAD || response_log[index].status != STATUS_OK)
        fail($sformatf("response %0d to the cut preloads is opcode %0d status %0d, not a preload OK", index,
                       response_log[index].opcode, response_log[index].status));
    end
    discarded_before = int'(response_log[0].words[1][23:0]);
    discarded_after = int'(response_log[3].words[1][23:0]);
    if (discarded_after - discarded_before != 3)
      fail($sformatf("the cut preloads discarded %0d words, not 3", discarded_after - discarded_before));
    for (int cut = 0; cut < 2; cut++) begin
      entry = response_log[4 + cut];
      if (entry.opcode != OP_READBACK || entry.status != STATUS_OK || signed24(entry.words[1][23:0]) != means[cut]
          || int'(entry.words[2][15:0]) != hits[cut])
        fail($sformatf("pattern %03h read back %h %h after a cut preload of %h %h", patterns[cut], entry.words[1],
                       entry.words[2], 24'(means[cut]), 16'(hits[cut])));
    end
  endtask

  task automatic test_tap_change();
    data_kind = DATA_CHANNEL;
    stats_set = 0;

    // step 15 keeps the corrections near zero, so a frame equalized with the wrong taps shows in its decisions
    send_write_step(15);
    wait_quiet();
    traffic = TRAFFIC_RANDOM;
    run(60);

    // first set in traffic, then write taps at every distance from the apply
    send_tap_set(0);
    send_read_tap(PRE_TAPS + 1, 1, 1'b0);
    send_read_tap(PRE_TAPS, 3, 1'b1);
    send_apply();
    wait_quiet();
    run(40);
    for (int distance = 0; distance < 8; distance++) begin
      send_apply();
      send_write_tap(TAPS - 1, TAP_SET[0][TAPS - 1], distance);
      send_read_tap(TAPS - 1, distance % 4, 1'b1);
      wait_quiet();
      run(3);
    end

    // apply during an idle, with write taps while it waits
    traffic = TRAFFIC_OFF;
    run(30);
    send_tap_set(1);
    send_apply();
    send_write_tap(0, 5);
    send_read_tap(PRE_TAPS, 0, 1'b1);
    send_read_tap(PRE_TAPS, 2, 1'b0);
    send_read_step();
    wait_quiet();
    run(300);
    send_write_tap(1, 7);
    send_read_counter(1);
    wait_quiet();
    traffic = TRAFFIC_RANDOM;
    run(60);
    for (int q = 0; q < 4; q++) send_read_tap(PRE_TAPS, q, 1'b1);
    wait_quiet();

    // changes in traffic with gaps
    for (int change = 0; change < 4; change++) begin
      send_tap_set((change % 2 == 0) ? 2 : 0);
      send_apply();
      send_write_tap(PRE_TAPS, 64);
      wait_quiet();
      run(120);
      send_read_tap(PRE_TAPS - 1, change, 1'b1);
      send_read_tap(PRE_TAPS - 1, change, 1'b0);
      wait_quiet();
    end

    // requests that are refused
    send_write_tap(TAPS, 1);
    send_write_tap(15, 1);
    send_read_tap(TAPS, 0, 1'b0);
    offer(header_word(0, spare_fields()));
    offer(header_word(9, spare_fields()));
    offer(header_word(15, spare_fields()));
    send_read_counter(2);
    send_read_counter(3);
    send_apply();
    send_write_tap(TAPS + 1, 3);
    send_broken_packets();
    wait_quiet();
    run(200);
    traffic = TRAFFIC_OFF;
    run(20);
    check_cut_preloads();

    $display("symbol errors %0d of %0d, %0d write taps taken, %0d answered BUSY", symbol_errors, symbols_compared,
             written_taps, busy_responses);
    if (busy_responses < 3 || written_taps < 20) fail("write taps did not meet both sides of the apply");
  endtask

  task automatic reset_after(int delay, real assert_phase, int low_edges, real release_phase);
    run(delay);
    pulse_reset(assert_phase, low_edges, release_phase);
  endtask

  function automatic void send_packet(int opcode);
    case (opcode)
      OP_WRITE_TAP: send_write_tap(PRE_TAPS, 48);
      OP_READ_TAP: send_read_tap(PRE_TAPS, 2, 1'b0);
      OP_APPLY: send_apply();
      OP_WRITE_STEP: send_write_step(4);
      OP_READ_STEP: send_read_step();
      OP_PRELOAD: send_preload('h2a5, 'h012345, 'h42);
      OP_READBACK: send_readback('h2a5);
      OP_READ_COUNTER: send_read_counter(1);
      default: offer(header_word(12, spare_fields()));
    endcase
  endfunction

  task automatic test_reset_traffic();
    real phases [5] = '{0.1, 0.3, 0.55, 0.8, 0.95};
    int delays [5] = '{3, 16, 60, 9, 200};
    int lengths [9] = '{1, 1, 1, 1, 1, 3, 1, 1, 1};
    int response_cycles [9] = '{6, 6, 3, 6, 6, 18, 18, 3, 3};
    offer_t held [$];
    int span;
    int reset_lead;

    data_kind = DATA_CHANNEL;
    traffic = TRAFFIC_RANDOM;
    frame_at_sweep_end = 1'b1;

    // mid-traffic resets at several phases of the cycle, with words on offer
    for (int i = 0; i < 5; i++) begin
      wait_normal();
      for (int packet = 0; packet < 6; packet++) begin
        case (packet % 3)
          0: send_readback(random_between(PACKETS, 0, PATTERNS - 1));
          1: send_read_step();
          default: send_read_counter(1);
        endcase
      end
      reset_after(delays[i], phases[i], 2 + i % 3, phases[(i + 2) % 5]);
    end

    // a reset in the sweep, with broken packets on offer
    send_broken_packets();
    run(60);
    pulse_reset(0.45, 2, 0.6);
    wait_normal();
    wait_quiet();

    // a reset after each word of each packet type, timed so that the lane enters reset
    // while the packet waits for data or executes, and the next word offered right
    // after the sweep; the first word goes out five cycles after it is queued
    for (int opcode = 1; opcode <= 9; opcode++) begin
      for (int words = 1; words <= lengths[opcode - 1]; words++) begin
        wait_normal();
        wait_quiet();
        send_packet(opcode);
        held.delete();
        while (offer_queue.size() > words) held.push_front(offer_queue.pop_back());
        offer_queue[0].delay = 4;
        span = (words < lengths[opcode - 1]) ? 3 : response_cycles[opcode - 1];
        reset_lead = words + 1 + (opcode + words) % span - 5;
        run(5 + reset_lead);
        pulse_reset(phases[(opcode + words) % 5], 2 + words % 2, phases[opcode % 5]);
        while (!lane_reset) step();
        foreach (held[i]) offer_queue.push_back(held[i]);
        send_read_counter(1);
        send_read_step();
        send_read_tap(PRE_TAPS, 0, 1'b0);
      end
    end
    wait_normal();
    wait_quiet();

    // a reset in the middle of a response
    ready_mode = READY_LOW;
    send_readback('h155);
    while (!(response_active && response_start >= 0 && cycle > response_start + 2)) step();
    ready_mode = READY_HIGH;
    step();
    ready_mode = READY_LOW;
    run(4);
    pulse_reset(0.7, 3, 0.2);
    ready_mode = READY_HIGH;
    send_read_counter(1);
    wait_normal();
    wait_quiet();
    run(100);

    $display("%0d packets cut by a reset, %0d words and %0d frames offered in the first cycle after a sweep",
             packets_abandoned, sweep_end_words, sweep_end_frames);
    if (packets_abandoned < 12) fail("fewer than 12 packets were cut by a reset");
    if (sweep_end_words < 12 || sweep_end_frames < 12) fail("too few transfers offered right after a sweep");
  endtask

  task automatic test_config_stall();
    data_kind = DATA_CHANNEL;
    stats_set = 0;
    send_tap_set(0);
    send_apply();
    wait_quiet();
    traffic = TRAFFIC_RATE;
    run(200);

    // a long hold before the first word
    ready_mode = READY_LOW;
    send_readback(random_between(PACKETS, 0, PATTERNS - 1));
    send_read_tap(PRE_TAPS, 1, 1'b1);
    send_read_counter(0);
    send_read_step();
    send_readback(random_between(PACKETS, 0, PATTERNS - 1));
    run(400);
    ready_mode = READY_HIGH;
    wait_quiet();

    // a long hold in the middle of a response
    ready_mode = READY_LOW;
    send_readback(random_between(PACKETS, 0, PATTERNS - 1));
    while (!(response_active && response_start >= 0 && cycle > response_start)) step();
    ready_mode = READY_HIGH;
    step();
    ready_mode = READY_LOW;
    run(300);
    ready_mode = READY_HIGH;
    wait_quiet();

    // random readiness
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = (round == 0) ? 20 : 70;
      for (int packet = 0; packet < 40; packet++) begin
        case (random_between(PACKETS, 0, 5))
          0: send_readback(random_between(PACKETS, 0, PATTERNS - 1));
          1: send_read_tap(random_between(PACKETS, 0, TAPS - 1), random_between(PACKETS, 0, 3), 1'b1);
          2: send_read_counter(random_between(PACKETS, 0, 1));
          3: send_read_step();
          4: send_broken_packets();
          default: send_preload(random_between(PACKETS, 0, PATTERNS - 1), random_between(PACKETS, -2048, 2048) * 64,
                                random_between(PACKETS, 0, 1000));
        endcase
      end
      wait_quiet(40 * 120);
    end
    ready_mode = READY_HIGH;
    traffic = TRAFFIC_OFF;
    run(30);
  endtask

  function automatic void send_tap_reads();
    for (int k = 0; k < TAPS; k++) begin
      for (int q = 0; q < 4; q++) begin
        send_read_tap(k, q, 1'b0);
        send_read_tap(k, q, 1'b1);
      end
    end
  endfunction

  task automatic test_tap_codes();
    int pattern;

    // step 15 holds the corrections at zero and lets each mean sum the errors of its
    // pattern, so a wrong product shows at a slicer threshold or in the final readbacks
    data_kind = DATA_RANDOM;
    idle_noise = 1'b1;
    send_write_step(15);
    wait_quiet();

    for (int set = 0; set < CODES; set++) begin
      // even sets are applied in traffic, odd ones in an idle with refused writes to every tap
      traffic = (set % 2 == 0) ? TRAFFIC_RANDOM : TRAFFIC_OFF;
      for (int k = 0; k < TAPS; k++) send_write_tap(k, TAP_CODE[(set + k) % CODES]);
      send_apply();
      if (set % 2 == 1) begin
        for (int k = 0; k < TAPS; k++) send_write_tap(TAPS - 1 - k, TAP_CODE[(set + k + 3) % CODES]);
        send_tap_reads();
      end
      wait_quiet();
      traffic = TRAFFIC_RANDOM;
      run(300);

      // other packets load the shared request lines before the tap reads, with a mean under half a code
      pattern = random_between(PACKETS, 0, PATTERNS - 1);
      send_preload(pattern, random_between(PACKETS, -16384, 16383), random_between(PACKETS, 0, 1000));
      send_readback(pattern);
      send_read_step();
      send_read_counter(0);
      send_tap_reads();
      wait_quiet();
    end

    // every entry, now that each mean holds the errors of its pattern
    traffic = TRAFFIC_OFF;
    run(40);
    for (int p = 0; p < PATTERNS; p++) send_readback(p);
    wait_quiet(PATTERNS * 30);

    $display("%0d write taps taken, %0d answered BUSY", written_taps, busy_responses);
    if (busy_responses < TAPS * CODES / 2) fail("too few write taps met a pending apply");
    for (int k = 0; k < TAPS; k++) begin
      for (int digit = 0; digit < 4; digit++) begin
        for (int bits = 0; bits < 8; bits += (digit == 0) ? 2 : 1) begin
          if (!triplet_seen[k][digit][bits])
            fail($sformatf("tap %0d never equalized with digit %0d from bits %03b", k, digit, bits));
        end
      end
    end
  endtask

  function automatic int tap_offset_of(int taps [MAX_TAPS]);
    int offset;
    offset = 32;
    for (int k = 0; k < TAPS; k++) begin
      for (int digit = 0; digit < 4; digit++) begin
        if (triplet(taps[k], digit) inside {4, 5, 6}) offset += 1 << (2 * digit);
      end
    end
    return offset;
  endfunction

  task automatic test_tap_offset();
    int judged;

    data_kind = DATA_RANDOM;
    idle_noise = 1'b1;
    send_write_step(15);
    wait_quiet();

    for (int set = 0; set < OFFSET_SETS; set++) begin
      if ((tap_offset_of(OFFSET_SET[set]) & 256) != 0)
        fail($sformatf("offset set %0d gives a tap offset of %0d", set, tap_offset_of(OFFSET_SET[set])));
      traffic = TRAFFIC_OFF;
      for (int k = 0; k < TAPS; k++) send_write_tap(k, OFFSET_SET[set][k]);
      send_apply();
      wait_quiet();

      traffic = TRAFFIC_RANDOM;
      judged = symbols_judged;
      run(300);
      if (symbols_judged - judged < 200 * SYMBOLS)
        fail($sformatf("only %0d symbols judged with offset set %0d", symbols_judged - judged, set));
    end
    traffic = TRAFFIC_OFF;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9e3779b9 * unsigned'(4 * seed + stream + 1) ^ 32'h5bd1e995;
      if (random_state[stream] == 0) random_state[stream] = 1;
    end
    for (int k = 0; k < MAX_TAPS; k++) begin
      shadow_taps[k] = (k == PRE_TAPS) ? 64 : 0;
      active_taps[k] = shadow_taps[k];
      frame_taps[k] = shadow_taps[k];
    end
    for (int g = 0; g < 3; g++) begin
      for (int phase = 0; phase < 8; phase++) gap_phase_seen[g][phase] = 1'b0;
      for (int run_length = 0; run_length < 12; run_length++) gap_frames_seen[g][run_length] = 1'b0;
      for (int stage = 0; stage < HELD_FRAMES; stage++) gap_pipeline_seen[g][stage] = 1'b0;
    end
    for (int k = 0; k < MAX_TAPS; k++) begin
      for (int digit = 0; digit < 4; digit++) begin
        for (int bits = 0; bits < 8; bits++) triplet_seen[k][digit][bits] = 1'b0;
      end
    end

    case (test_name)
      "workload": cycle_limit = 12000;
      "gaps": cycle_limit = 8000;
      "bank_storm": cycle_limit = 9000;
      "table_access": cycle_limit = 100000;
      "tap_change": cycle_limit = 6000;
      "reset_traffic": cycle_limit = 9000;
      "config_stall": cycle_limit = 8000;
      "tap_codes": cycle_limit = 60000;
      "tap_offset": cycle_limit = 4000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // reset at time zero, released away from the clock edge
    run(5);
    #(0.4 * period_ns) rst_n = 1'b1;
    wait_normal();

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "bank_storm": test_bank_storm();
      "table_access": test_table_access();
      "tap_change": test_tap_change();
      "reset_traffic": test_reset_traffic();
      "tap_codes": test_tap_codes();
      "tap_offset": test_tap_offset();
      default: test_config_stall();
    endcase
    run(20);
    finish_run();
  end

endmodule
