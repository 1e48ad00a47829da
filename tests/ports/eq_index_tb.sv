module eq_index_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import luteq_pkg::*;

  localparam int FRAMES = 200;
  localparam int FLUSH_FRAMES = 12;
  localparam int SWEEP_WAIT = 140;
  localparam int CYCLE_LIMIT = 2000;

  // neighbours' decisions of an all-zero frame
  localparam logic [3:0] ZERO_FRAME = 4'b1010;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [1:0]                  eq_index = 2'd0;
  logic                        frame_advance = 1'b0;
  logic [8*WINDOW-1:0]         window_data = '0;
  logic [3:0]                  boundary_prev_in = '0;
  logic [3:0]                  boundary_next_in = '0;
  logic [19:0]                 decision_data;
  logic                        decision_valid;
  logic [3:0]                  boundary_first_out;
  logic [3:0]                  boundary_last_out;
  logic [9:0]                  update_valid;
  logic [10*PATTERN_BITS-1:0]  update_pattern;
  logic [10*ERROR_BITS-1:0]    update_error;
  logic                        response_valid;
  logic [REG_DATA_BITS-1:0]    response_data;
  logic [7:0]                  scan_out;

  luteq_eq_tall dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .eq_index            (eq_index),
    .frame_advance       (frame_advance),
    .tap_apply           (1'b0),
    .window_data         (window_data),
    .decision_data       (decision_data),
    .decision_valid      (decision_valid),
    .boundary_prev_in    (boundary_prev_in),
    .boundary_next_in    (boundary_next_in),
    .boundary_first_out  (boundary_first_out),
    .boundary_last_out   (boundary_last_out),
    .update_valid        (update_valid),
    .update_pattern      (update_pattern),
    .update_error        (update_error),
    .refresh_valid       (1'b0),
    .refresh_address     (7'd0),
    .refresh_data        (64'd0),
    .reg_request_valid   (1'b0),
    .reg_request_write   (1'b0),
    .reg_request_address ('0),
    .reg_request_data    ('0),
    .reg_response_valid  (response_valid),
    .reg_response_data   (response_data)
  );

  always #0.3545 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int index = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL eq_index=%0d: %0d errors", index, errors);
      $error("bench run eq_index=%0d failed", index);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // neighbours' tentative decisions of each frame, with slice 0 or 8 in bits 1:0
  logic [3:0] previous_of [FRAMES + FLUSH_FRAMES];
  logic [3:0] next_of [FRAMES + FLUSH_FRAMES];

  // The neighbours' decisions of frame k are taken at the advance edge that loads E6 with it. With a
  // frame in every cycle from cycle t, frame k advances into E1 at the end of cycle t+k+1, so E6 is
  // loaded at the end of cycle t+k+6.
  task automatic drive_frames(int frames);
    int boundary;
    for (int step = 0; step < frames + 7; step++) begin
      frame_advance = step < frames;
      window_data = {WINDOW{8'($urandom)}};
      boundary = step - 6;
      boundary_prev_in = (boundary >= 0 && boundary < frames) ? previous_of[boundary] : 4'($urandom);
      boundary_next_in = (boundary >= 0 && boundary < frames) ? next_of[boundary] : 4'($urandom);
      next_cycle();
    end
    frame_advance = 1'b0;
  endtask

  // the pattern of slice s holds t(s-2) in bits 9:8 and t(s+2) in bits 1:0
  function automatic logic [3:0] earlier_pair(int frame);
    logic [3:0] decisions;
    if (index == 0) decisions = (frame == 0) ? ZERO_FRAME : previous_of[frame - 1];
    else decisions = previous_of[frame];
    return {decisions[1:0], decisions[3:2]};
  endfunction

  function automatic logic [3:0] later_pair(int frame);
    logic [3:0] decisions;
    decisions = (index == 3) ? next_of[frame + 1] : next_of[frame];
    return {decisions[1:0], decisions[3:2]};
  endfunction

  int frames_seen = 0;
  int compared = 0;
  int changed = 0;

  always @(negedge clk) begin
    if (cycle > 2 && update_valid !== 10'd0 && update_valid !== 10'h3ff) fail($sformatf("update_valid %b", update_valid));
    if (update_valid === 10'h3ff && frames_seen < FRAMES) begin
      if (update_pattern[9:6] !== earlier_pair(frames_seen))
        fail($sformatf("frame %0d: slice 0 pattern %03h, earlier pair %b expected", frames_seen, update_pattern[9:0],
                       earlier_pair(frames_seen)));
      if (update_pattern[10*9+3 -: 4] !== later_pair(frames_seen))
        fail($sformatf("frame %0d: slice 9 pattern %03h, later pair %b expected", frames_seen, update_pattern[10*9 +: 10],
                       later_pair(frames_seen)));
      if (update_pattern[10*1+9 -: 2] !== earlier_pair(frames_seen)[1:0])
        fail($sformatf("frame %0d: slice 1 pattern %03h, t(-1) %b expected", frames_seen, update_pattern[10*1 +: 10],
                       earlier_pair(frames_seen)[1:0]));
      if (update_pattern[10*8+1 -: 2] !== later_pair(frames_seen)[3:2])
        fail($sformatf("frame %0d: slice 8 pattern %03h, t(10) %b expected", frames_seen, update_pattern[10*8 +: 10],
                       later_pair(frames_seen)[3:2]));
      compared++;
      if (frames_seen > 0 && (previous_of[frames_seen] != previous_of[frames_seen - 1]
                              || next_of[frames_seen] != next_of[frames_seen + 1]))
        changed++;
      frames_seen++;
    end
  end

  initial begin
    void'($value$plusargs("eq_index=%d", index));
    eq_index = 2'(index);
    for (int frame = 0; frame < FRAMES + FLUSH_FRAMES; frame++) begin
      previous_of[frame] = 4'($urandom);
      next_of[frame] = 4'($urandom);
    end

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (SWEEP_WAIT) next_cycle();
    drive_frames(FRAMES + FLUSH_FRAMES);
    repeat (20) next_cycle();

    $display("eq_index %0d: %0d frames compared, %0d with neighbour decisions that differ from the frame before",
             index, compared, changed);
    if (compared != FRAMES) fail($sformatf("%0d frames compared, not %0d", compared, FRAMES));
    if (changed < FRAMES / 2) fail("too few frames whose neighbour decisions change");
    finish_run();
  end

endmodule
