module latency_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import luteq_pkg::*;

  localparam int FLUSH_FRAMES = 12;
  localparam int DRAIN_CYCLES = 40;
  localparam int LIGHT_GAP = 4;
  localparam int CONTENTION_FRAMES = 4;
  localparam int MIXED_FRAMES = 64;
  localparam int CYCLE_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [319:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         done = 1'b0;

  logic [79:0]  decision_data;
  logic         decision_valid;
  logic         config_in_ready;
  logic [31:0]  config_out_data;
  logic         config_out_valid;
  logic [7:0]   scan_out;

  always #0.3545 clk = ~clk;

  luteq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .decision_data    (decision_data),
    .decision_valid   (decision_valid),
    .config_in_data   (32'd0),
    .config_in_valid  (1'b0),
    .config_in_ready  (config_in_ready),
    .config_out_data  (config_out_data),
    .config_out_valid (config_out_valid),
    .config_out_ready (1'b1),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // probes on the equalizer ports, the bank decisions and the macro write pins
  logic [EQS-1:0][SLICES-1:0]                   port_valid;
  logic [EQS-1:0][SLICES-1:0][PATTERN_BITS-1:0] port_pattern;
  logic [EQS-1:0][SLICES-1:0][ERROR_BITS-1:0]   port_error;
  logic [BANKS-1:0][SYMBOLS-1:0]                bank_request;
  logic [BANKS-1:0]                             bank_taken;
  logic [BANKS-1:0][SYMBOLS-1:0]                bank_grant;
  logic [BANKS-1:0]                             write_enable;
  logic [BANKS-1:0][5:0]                        write_address;
  logic [BANKS-1:0][63:0]                       write_data;

  latency_monitor u_monitor (
    .clk           (clk),
    .done          (done),
    .port_valid    (port_valid),
    .port_pattern  (port_pattern),
    .port_error    (port_error),
    .bank_request  (bank_request),
    .bank_taken    (bank_taken),
    .bank_grant    (bank_grant),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // watchdog
  int cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $display("latency: FAIL, no end after %0d cycles", CYCLE_LIMIT);
      $fatal(1, "watchdog");
    end
  end

  // frames as decision codes, with the idle cycles that follow each
  int decisions [$];
  int gaps [$];
  int frames_presented = 0;
  int frames_light = 0;
  int frames_contention = 0;
  int frames_mixed = 0;
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void add_frame(int frame [SYMBOLS], int gap);
    foreach (frame[i]) decisions.push_back(frame[i]);
    gaps.push_back(gap);
  endfunction

  // Symbol m targets bank {t(m+1), t(m+2)}. A light frame holds c at every position but first+2 and
  // first+3, which hold h and l, so banks {c,h}, {h,l} and {l,c} each get a single request, all from
  // EQ q, and the other 37 symbols share bank {c,c}.
  function automatic void add_light_frames(int backgrounds);
    int frame [SYMBOLS];
    int first;
    for (int c = 0; c < backgrounds; c++) begin
      for (int q = 0; q < EQS; q++) begin
        for (int h = 0; h < 4; h++) begin
          for (int l = 0; l < 4; l++) begin
            if (h == c || l == c) continue;
            foreach (frame[i]) frame[i] = c;
            first = SLICES * q + (3 * h + l + q) % 6;
            frame[first + 2] = h;
            frame[first + 3] = l;
            add_frame(frame, LIGHT_GAP);
            frames_light++;
          end
        end
      end
    end
  endfunction

  // alternating h and l puts 20 symbols on bank {h,l} and 20 on {l,h}, or all 40 on one bank
  function automatic void add_contention_frames();
    int frame [SYMBOLS];
    for (int b = 0; b < BANKS; b++) begin
      foreach (frame[i]) frame[i] = (i % 2 == 0) ? b / 4 : b % 4;
      for (int k = 0; k < CONTENTION_FRAMES; k++) begin
        add_frame(frame, 0);
        frames_contention++;
      end
    end
  endfunction

  function automatic void add_mixed_frames(int count, bit counted);
    int frame [SYMBOLS];
    for (int k = 0; k < count; k++) begin
      foreach (frame[i]) frame[i] = int'(random_word() % 4);
      add_frame(frame, int'(random_word() % 3));
      if (counted) frames_mixed++;
    end
  endfunction

  // sample at the decision's ideal level with a small offset, inside the slicer's interval
  function automatic logic [7:0] sample_of(int decision);
    int offset;
    offset = int'(random_word() % 25) - 12;
    return 8'(-96 + 64 * decision + offset);
  endfunction

  // stimulus
  initial begin
    int frame_count;
    int presented;
    string traffic;

    // +traffic=none leaves the monitors with nothing to see, which must fail
    // Light frames on two background codes reach every (EQ, bank) pair, which keeps +traffic=pairs
    // short enough for the routed netlists. With one code, the refresh took the only request of
    // two pairs.
    if (!$value$plusargs("traffic=%s", traffic)) traffic = "full";
    if (traffic == "full") begin
      add_light_frames(4);
      add_contention_frames();
      add_mixed_frames(MIXED_FRAMES, 1'b1);
      add_mixed_frames(FLUSH_FRAMES, 1'b0);
    end else if (traffic == "pairs") begin
      add_light_frames(2);
      add_mixed_frames(FLUSH_FRAMES, 1'b0);
    end else if (traffic != "none") begin
      $display("latency: FAIL, unknown traffic %s", traffic);
      $fatal(1, "traffic");
    end
    frame_count = gaps.size();
    $display("frames: %0d light, %0d contention, %0d mixed, %0d flush",
             frames_light, frames_contention, frames_mixed, frame_count - frames_light - frames_contention - frames_mixed);

    // reset, then wait for the sweep to end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!config_in_ready) @(negedge clk);
    $display("lane operating at cycle %0d", cycles);

    presented = 0;
    for (int f = 0; f < frame_count; f++) begin
      for (int i = 0; i < SYMBOLS; i++) begin
        sample_data[8*i +: 8] = sample_of(decisions[SYMBOLS * f + i]);
      end
      sample_valid = 1'b1;
      @(negedge clk);
      sample_valid = 1'b0;
      repeat (gaps[f]) @(negedge clk);
      presented++;
      frames_presented = presented;
    end
    $display("%0d frames presented by cycle %0d", presented, cycles);

    repeat (DRAIN_CYCLES) @(negedge clk);
    done = 1'b1;
  end

  // RTL or netlist probes, from the include path
  `include "latency_probes.svh"

endmodule
