module luteq_model_stale_tb;
  import luteq_model_test_pkg::*;

  localparam int PASSES = 16;
  localparam int SYMBOL = 2;
  localparam int OFFSET = 4;
  localparam int PATTERN = 'h2aa;
  localparam int BANK = PATTERN % 16;
  localparam int SETTLE_PASSES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [319:0] sample_data = {40{8'(level(2'(SYMBOL)) + OFFSET)}};
  logic sample_valid = 1'b0;
  logic [79:0] decision_data;
  logic decision_valid;
  logic [31:0] config_in_data = '0;
  logic config_in_valid = 1'b0;
  logic config_in_ready;
  logic [31:0] config_out_data;
  logic config_out_valid;
  logic config_out_ready = 1'b1;

  luteq_model dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .decision_data(decision_data),
    .decision_valid(decision_valid),
    .config_in_data(config_in_data),
    .config_in_valid(config_in_valid),
    .config_in_ready(config_in_ready),
    .config_out_data(config_out_data),
    .config_out_valid(config_out_valid),
    .config_out_ready(config_out_ready)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  task automatic put_word(logic [31:0] word);
    config_in_data = word;
    config_in_valid = 1'b1;
    while (config_in_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    config_in_valid = 1'b0;
  endtask

  task automatic get_word(output logic [31:0] word);
    while (config_out_valid !== 1'b1)
      @(negedge clk);
    word = config_out_data;
    @(negedge clk);
  endtask

  // cycle number, counted from the cycle in which the refresh reads pattern 0
  longint cycle = 0;
  longint cycle_zero = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // observation
  bit watching = 1'b0;
  longint frames = 0;
  longint accepted = 0;
  longint wrong_patterns = 0;
  longint wrong_decisions = 0;
  longint rises = 0;
  longint below = 0;
  longint settled_frame = -1;
  longint unsettled_after = 0;
  longint residual_sum = 0;
  longint residual_count = 0;
  int last_correction = 0;

  always @(negedge clk) begin
    if (watching && dut.e11_valid) begin
      int correction;
      correction = int'(signed'(dut.e11_corrected[0])) - (level(2'(SYMBOL)) + OFFSET);
      for (int i = 0; i < 40; i++) begin
        if (dut.e11_pattern[i] != 10'(PATTERN))
          wrong_patterns++;
        if (int'(signed'(dut.e11_corrected[i])) - (level(2'(SYMBOL)) + OFFSET) != correction)
          wrong_patterns++;
        if (settled_frame >= 0) begin
          int residual;
          residual = int'(signed'(dut.e11_corrected[i])) - level(dut.e11_decision[i]);
          residual_sum += longint'(residual);
          residual_count++;
        end
      end
      if (correction > last_correction)
        rises++;
      if (correction < -OFFSET)
        below++;
      if (settled_frame < 0 && correction == -OFFSET)
        settled_frame = frames;
      if (settled_frame >= 0 && correction != -OFFSET)
        unsettled_after++;
      last_correction = correction;
      frames++;
    end

    // the updates of a decision on the port were decided in the cycle before
    if (watching && decision_valid) begin
      if (decision_data != {40{2'(SYMBOL)}})
        wrong_decisions++;
      if ((cycle - cycle_zero - 1) % 16 != longint'(BANK))
        accepted++;
    end
  end

  task automatic run_step(int step);
    logic [31:0] word;
    logic [31:0] mean_word;
    logic [31:0] hits_word;
    logic [31:0] dropped_word;
    longint decisions;
    longint expected_hits;
    int pass_correction [PASSES];
    int first_held;
    int changed;
    string name;

    name = $sformatf("stale step %0d", step);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (config_in_ready !== 1'b1)
      @(negedge clk);
    cycle_zero = cycle;

    frames = 0;
    accepted = 0;
    wrong_patterns = 0;
    wrong_decisions = 0;
    rises = 0;
    below = 0;
    settled_frame = -1;
    unsettled_after = 0;
    residual_sum = 0;
    residual_count = 0;
    last_correction = 0;
    decisions = 0;

    put_word(header(4, 27'(step)));
    get_word(word);
    report({name, " write step"}, word == status_word(4, 0), $sformatf("response %08h", word));

    // one frame in every cycle, every symbol with the same pattern
    watching = 1'b1;
    sample_valid = 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      repeat (PASS_CYCLES) @(negedge clk);
      pass_correction[pass] = int'(signed'(dut.copy_table[PATTERN]));
    end
    sample_valid = 1'b0;
    repeat (40) @(negedge clk);
    watching = 1'b0;

    first_held = -1;
    changed = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (first_held < 0 && pass_correction[pass] == -OFFSET)
        first_held = pass;
      if (first_held >= 0 && pass_correction[pass] != -OFFSET)
        changed++;
    end
    report({name, " correction reached"}, first_held >= 0 && first_held < SETTLE_PASSES,
           first_held >= 0 ? $sformatf("table entry %03h is %0d after pass %0d", PATTERN, -OFFSET, first_held + 1)
                           : $sformatf("table entry %03h never %0d, %0d after the last pass", PATTERN, -OFFSET, pass_correction[PASSES-1]));
    report({name, " correction held"}, changed == 0,
           $sformatf("%0d of the following %0d pass snapshots differ from %0d", changed, PASSES - first_held - 1, -OFFSET));
    report({name, " no overshoot"}, rises == 0 && below == 0 && unsettled_after == 0 && settled_frame >= 0,
           $sformatf("%0d frames, correction used reached %0d at frame %0d, %0d rises, %0d below %0d, %0d changes after",
                     frames, -OFFSET, settled_frame, rises, below, -OFFSET, unsettled_after));
    report({name, " residual"}, residual_count > 0 && residual_sum == 0,
           $sformatf("sum of y + c - L(f) over %0d symbols after settling is %0d", residual_count, residual_sum));
    report({name, " patterns and decisions"}, wrong_patterns == 0 && wrong_decisions == 0,
           $sformatf("%0d wrong patterns or uneven corrections, %0d wrong decision frames", wrong_patterns, wrong_decisions));

    // entry and drop count through the configuration port
    decisions = frames;
    expected_hits = accepted > 65535 ? 65535 : accepted;
    put_word(header(7, 27'(PATTERN)));
    get_word(word);
    get_word(mean_word);
    get_word(hits_word);
    report({name, " readback"},
           word == status_word(7, 0) && correction_of(mean_word[23:0]) == -OFFSET && longint'(hits_word) == expected_hits,
           $sformatf("mean %0d / 2^15, hits %0d, expected %0d accepted of %0d frames", int'(signed'(mean_word[23:0])),
                     hits_word, expected_hits, decisions));
    put_word(header(8, 27'(0)));
    get_word(word);
    get_word(dropped_word);
    report({name, " dropped count"}, word == status_word(8, 0) && longint'(dropped_word) == 40 * decisions - accepted,
           $sformatf("dropped %0d, expected %0d", dropped_word, 40 * decisions - accepted));
  endtask

  initial begin
    run_step(8);
    run_step(0);
    $display("stale: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "stale correction test failed");
    $finish;
  end

endmodule
