module eq_ports_tb;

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
  // both hardened draws of the equalizer, side by side on the same inputs
  localparam int DRAWS = 2;
  localparam string DRAW_NAME [DRAWS] = '{"luteq_eq_tall", "luteq_eq_wide"};

  logic [DRAWS-1:0][19:0]                decision_data;
  logic [DRAWS-1:0]                      decision_valid;
  logic [DRAWS-1:0][3:0]                 boundary_first_out;
  logic [DRAWS-1:0][3:0]                 boundary_last_out;
  logic [DRAWS-1:0][9:0]                 update_valid;
  logic [DRAWS-1:0][10*PATTERN_BITS-1:0] update_pattern;
  logic [DRAWS-1:0][10*ERROR_BITS-1:0]   update_error;
  logic [DRAWS-1:0]                      response_valid;
  logic [DRAWS-1:0][REG_DATA_BITS-1:0]   response_data;
  logic [DRAWS-1:0][7:0]                 scan_out;

  for (genvar d = 0; d < DRAWS; d++) begin : g_draw
    if (d == 0) begin : g_tall
      luteq_eq_tall dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .scan_in             (8'd0),
        .scan_out            (scan_out[d]),
        .eq_index            (eq_index),
        .frame_advance       (frame_advance),
        .tap_apply           (1'b0),
        .window_data         (window_data),
        .decision_data       (decision_data[d]),
        .decision_valid      (decision_valid[d]),
        .boundary_prev_in    (boundary_prev_in),
        .boundary_next_in    (boundary_next_in),
        .boundary_first_out  (boundary_first_out[d]),
        .boundary_last_out   (boundary_last_out[d]),
        .update_valid        (update_valid[d]),
        .update_pattern      (update_pattern[d]),
        .update_error        (update_error[d]),
        .refresh_valid       (1'b0),
        .refresh_address     (7'd0),
        .refresh_data        (64'd0),
        .reg_request_valid   (1'b0),
        .reg_request_write   (1'b0),
        .reg_request_address ('0),
        .reg_request_data    ('0),
        .reg_response_valid  (response_valid[d]),
        .reg_response_data   (response_data[d])
      );
    end else begin : g_wide
      luteq_eq_wide dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .scan_in             (8'd0),
        .scan_out            (scan_out[d]),
        .eq_index            (eq_index),
        .frame_advance       (frame_advance),
        .tap_apply           (1'b0),
        .window_data         (window_data),
        .decision_data       (decision_data[d]),
        .decision_valid      (decision_valid[d]),
        .boundary_prev_in    (boundary_prev_in),
        .boundary_next_in    (boundary_next_in),
        .boundary_first_out  (boundary_first_out[d]),
        .boundary_last_out   (boundary_last_out[d]),
        .update_valid        (update_valid[d]),
        .update_pattern      (update_pattern[d]),
        .update_error        (update_error[d]),
        .refresh_valid       (1'b0),
        .refresh_address     (7'd0),
        .refresh_data        (64'd0),
        .reg_request_valid   (1'b0),
        .reg_request_write   (1'b0),
        .reg_request_address ('0),
        .reg_request_data    ('0),
        .reg_response_valid  (response_valid[d]),
        .reg_response_data   (response_data[d])
      );
    end
  end

  always #0.3545 clk = ~clk;

  string test_name = "neighbours";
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
      $display("BENCH FAIL %s eq_index=%0d: %0d errors", test_name, index, errors);
      $error("bench run %s eq_index=%0d failed", test_name, index);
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

  int frames_seen [DRAWS] = '{0, 0};
  int compared = 0;
  int changed = 0;

  function automatic void check_patterns(int d);
    int frame;
    logic [10*PATTERN_BITS-1:0] pattern;
    frame = frames_seen[d];
    pattern = update_pattern[d];
    if (pattern[9:6] !== earlier_pair(frame))
      fail($sformatf("%s frame %0d: slice 0 pattern %03h, earlier pair %b expected", DRAW_NAME[d], frame,
                     pattern[9:0], earlier_pair(frame)));
    if (pattern[10*9+3 -: 4] !== later_pair(frame))
      fail($sformatf("%s frame %0d: slice 9 pattern %03h, later pair %b expected", DRAW_NAME[d], frame,
                     pattern[10*9 +: 10], later_pair(frame)));
    if (pattern[10*1+9 -: 2] !== earlier_pair(frame)[1:0])
      fail($sformatf("%s frame %0d: slice 1 pattern %03h, t(-1) %b expected", DRAW_NAME[d], frame,
                     pattern[10*1 +: 10], earlier_pair(frame)[1:0]));
    if (pattern[10*8+1 -: 2] !== later_pair(frame)[3:2])
      fail($sformatf("%s frame %0d: slice 8 pattern %03h, t(10) %b expected", DRAW_NAME[d], frame,
                     pattern[10*8 +: 10], later_pair(frame)[3:2]));
    compared++;
    if (frame > 0 && (previous_of[frame] != previous_of[frame - 1] || next_of[frame] != next_of[frame + 1]))
      changed++;
    frames_seen[d]++;
  endfunction

  always @(negedge clk) begin
    for (int d = 0; d < DRAWS; d++) begin
      if (cycle > 2 && update_valid[d] !== 10'd0 && update_valid[d] !== 10'h3ff)
        fail($sformatf("%s update_valid %b", DRAW_NAME[d], update_valid[d]));
      if (test_name == "neighbours" && update_valid[d] === 10'h3ff && frames_seen[d] < FRAMES) check_patterns(d);
    end
  end

  task automatic test_neighbours();
    for (int frame = 0; frame < FRAMES + FLUSH_FRAMES; frame++) begin
      previous_of[frame] = 4'($urandom);
      next_of[frame] = 4'($urandom);
    end
    drive_frames(FRAMES + FLUSH_FRAMES);
    repeat (20) next_cycle();

    $display("eq_index %0d: %0d frames compared over both draws, %0d with neighbour decisions that differ from the frame before",
             index, compared, changed);
    if (compared != DRAWS * FRAMES) fail($sformatf("%0d frames compared, not %0d", compared, DRAWS * FRAMES));
    if (changed < FRAMES) fail("too few frames whose neighbour decisions change");
  endtask

  // Reset forces every stage enable on, so a reset of eight cycles with zero windows leaves the
  // decisions of an all-zero frame (y = 0, so t = 2) in E6 of every slice, and the boundary outputs
  // hold them until the next frame. Frames of -100 (t = 0) are held in the pipeline beforehand.
  task automatic test_boundary_reset();
    int checked;
    for (int step = 0; step < 16; step++) begin
      frame_advance = step < 12;
      window_data = {WINDOW{8'(-100)}};
      next_cycle();
    end
    frame_advance = 1'b0;
    repeat (4) next_cycle();
    for (int d = 0; d < DRAWS; d++) begin
      if (boundary_first_out[d] !== 4'b0000 || boundary_last_out[d] !== 4'b0000)
        fail($sformatf("%s boundary outputs %b %b with frames of -100 held, not 0000", DRAW_NAME[d],
                       boundary_first_out[d], boundary_last_out[d]));
    end

    window_data = '0;
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    checked = 0;
    repeat (100) begin
      for (int d = 0; d < DRAWS; d++) begin
        if (boundary_first_out[d] !== ZERO_FRAME || boundary_last_out[d] !== ZERO_FRAME)
          fail($sformatf("%s boundary outputs %b %b after a reset of eight cycles, not %b", DRAW_NAME[d],
                         boundary_first_out[d], boundary_last_out[d], ZERO_FRAME));
      end
      checked++;
      next_cycle();
    end
    $display("boundary outputs checked in %0d cycles after the reset", checked);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("eq_index=%d", index));
    eq_index = 2'(index);

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (SWEEP_WAIT) next_cycle();
    case (test_name)
      "neighbours": test_neighbours();
      "boundary_reset": test_boundary_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
