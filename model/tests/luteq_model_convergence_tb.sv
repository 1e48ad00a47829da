module luteq_model_convergence_tb;
  import luteq_model_test_pkg::*;

  localparam int SETTLED_PASSES = 2;
  localparam int MEASURE_PASSES = 8;
  localparam int STALL_PASSES = 16;
  localparam int READBACK_PATTERNS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [319:0] sample_data = '0;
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

  // settings
  int step = 6;
  int order = 0;
  int seed = 1;
  int gap_period = 17;
  int max_passes = 0;

  // symbol source: random, or a de Bruijn cycle of the given order
  int cycle_length;
  logic [1:0] cycle_symbols [ENTRIES];
  bit occurs [ENTRIES];
  int offset [ENTRIES];
  int occurring;

  // random symbols are drawn in order into a ring long enough for every frame in the lane
  localparam int RING = 4096;
  logic [1:0] ring [RING];
  longint drawn = 0;
  logic [63:0] draw_state;

  function automatic logic [1:0] symbol(longint n);
    if (n < 0)
      return 2'd2;
    if (order != 0)
      return cycle_symbols[int'(n % longint'(cycle_length))];
    while (drawn <= n) begin
      draw_state = mix(draw_state);
      ring[int'(drawn % longint'(RING))] = draw_state[33:32];
      drawn++;
    end
    return ring[int'(n % longint'(RING))];
  endfunction

  function automatic int pattern_at(longint n);
    return int'({symbol(n - 2), symbol(n - 1), symbol(n), symbol(n + 1), symbol(n + 2)});
  endfunction

  // de Bruijn cycle over four symbols, built from its Lyndon words
  task automatic build_cycle();
    int word [8];
    int length;
    int lyndon;
    cycle_length = 0;
    word[0] = -1;
    length = 1;
    while (length > 0) begin
      word[length - 1]++;
      lyndon = length;
      if (order % lyndon == 0)
        for (int k = 0; k < lyndon; k++) begin
          cycle_symbols[cycle_length] = 2'(word[k]);
          cycle_length++;
        end
      while (length < order) begin
        word[length] = word[length - lyndon];
        length++;
      end
      while (length > 0 && word[length - 1] == 3)
        length--;
    end
  endtask

  // results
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

  // configuration port, driven and sampled at falling edges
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

  // samples
  bit run_samples = 1'b0;
  longint frames_presented = 0;
  longint slot = 0;

  always @(negedge clk) begin
    sample_valid = 1'b0;
    if (run_samples) begin
      slot++;
      if (gap_period == 0 || mix(64'(slot) ^ 64'h5a5a)[31:0] % 32'(gap_period) != 0) begin
        for (int i = 0; i < 40; i++) begin
          longint n;
          n = frames_presented * 40 + longint'(i);
          sample_data[8*i +: 8] = 8'(level(symbol(n)) + offset[pattern_at(n)]);
        end
        sample_valid = 1'b1;
        frames_presented++;
      end
    end
  end

  // patterns and corrected values at E11, decisions at the port
  bit measuring = 1'b0;
  longint e11_frames = 0;
  longint decision_frames = 0;
  longint pattern_mismatches = 0;
  longint decision_mismatches = 0;
  longint residual_sum [ENTRIES];
  longint residual_count [ENTRIES];

  always @(negedge clk) begin
    if (dut.e11_valid) begin
      for (int i = 0; i < 40; i++) begin
        longint n;
        int pattern;
        int residual;
        n = e11_frames * 40 + longint'(i);
        pattern = int'(dut.e11_pattern[i]);
        if (pattern != pattern_at(n))
          pattern_mismatches++;
        residual = int'(signed'(dut.e11_corrected[i])) - level(dut.e11_decision[i]);
        if (measuring) begin
          residual_sum[pattern] += longint'(residual);
          residual_count[pattern]++;
        end
      end
      e11_frames++;
    end
    if (decision_valid) begin
      if (measuring)
        for (int i = 0; i < 40; i++)
          if (decision_data[2*i +: 2] != symbol(decision_frames * 40 + longint'(i)))
            decision_mismatches++;
      decision_frames++;
    end
  end

  int history [MEASURE_PASSES][ENTRIES];
  logic [23:0] last_mean [ENTRIES];

  initial begin : main
    logic [31:0] word;
    logic [31:0] mean_word;
    logic [31:0] hits_word;
    int settled;
    int still;
    int pass;
    int wrong;
    int converged_pass;
    int unseen;
    int oscillating;
    int off_target;
    int readback_wrong;
    real worst;
    real total;
    longint total_count;
    string stalled;

    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("order=%d", order));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap_period=%d", gap_period));
    void'($value$plusargs("max_passes=%d", max_passes));

    // twice the passes that the least served pattern needs for 2^step * ln(62) updates
    if (max_passes == 0) begin
      real updates;
      real cycles_per_update;
      updates = real'(longint'(1) << step) * 4.2 + 2.0;
      cycles_per_update = order == 0 ? 1000.0 : order == 2 ? 1.2 : 20.0;
      max_passes = int'(2.0 * updates * cycles_per_update / real'(PASS_CYCLES)) + 12;
    end

    draw_state = 64'(seed);
    if (order != 0)
      build_cycle();
    occurring = 0;
    for (int p = 0; p < ENTRIES; p++) begin
      offset[p] = pattern_offset(p, seed);
      occurs[p] = order == 0;
      residual_sum[p] = 0;
      residual_count[p] = 0;
    end
    if (order != 0)
      for (int n = 0; n < cycle_length; n++)
        occurs[pattern_at(longint'(n) + longint'(cycle_length))] = 1'b1;
    for (int p = 0; p < ENTRIES; p++)
      occurring += int'(occurs[p]);
    $display("convergence: step %0d, order %0d, %0d patterns, gap period %0d, limit %0d passes",
             step, order, occurring, gap_period, max_passes);

    // reset and wait for the sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (config_in_ready !== 1'b1)
      @(negedge clk);

    put_word(header(4, 27'(step)));
    get_word(word);
    report("write step", word == status_word(4, 0), $sformatf("response %08h", word));
    put_word(header(5, 27'h0));
    get_word(word);
    report("read step status", word == status_word(5, 0), $sformatf("response %08h", word));
    get_word(word);
    report("read step value", word == 32'(step), $sformatf("value %08h", word));

    // adapt until every occurring pattern holds its correction for SETTLED_PASSES passes,
    // and give up early once no mean has moved for STALL_PASSES passes
    run_samples = 1'b1;
    settled = 0;
    still = 0;
    converged_pass = -1;
    for (int p = 0; p < ENTRIES; p++)
      last_mean[p] = '0;
    for (pass = 1; pass <= max_passes && converged_pass < 0 && still < STALL_PASSES; pass++) begin
      bit moved;
      repeat (PASS_CYCLES) @(negedge clk);
      wrong = 0;
      moved = 1'b0;
      for (int p = 0; p < ENTRIES; p++)
        if (occurs[p]) begin
          if (int'(signed'(dut.copy_table[p])) != -offset[p])
            wrong++;
          if (dut.master_mean[p] != last_mean[p])
            moved = 1'b1;
          last_mean[p] = dut.master_mean[p];
        end
      settled = wrong == 0 ? settled + 1 : 0;
      still = moved ? 0 : still + 1;
      if (settled == SETTLED_PASSES)
        converged_pass = pass;
    end
    stalled = still >= STALL_PASSES ? ", with no mean moving" : "";
    report("converged", converged_pass > 0,
           converged_pass > 0 ? $sformatf("all %0d corrections equal minus the offset after %0d passes (%0d cycles)",
                                          occurring, converged_pass, converged_pass * PASS_CYCLES)
                              : $sformatf("%0d corrections still off after %0d passes%s", wrong, pass - 1, stalled));

    // measure over the following passes, after a stall too so that its residual shows
    if (converged_pass > 0 || still >= STALL_PASSES) begin
      measuring = 1'b1;
      for (int m = 0; m < MEASURE_PASSES; m++) begin
        repeat (PASS_CYCLES) @(negedge clk);
        for (int p = 0; p < ENTRIES; p++)
          history[m][p] = int'(signed'(dut.copy_table[p]));
      end
      measuring = 1'b0;

      unseen = 0;
      worst = 0.0;
      total = 0.0;
      total_count = 0;
      for (int p = 0; p < ENTRIES; p++)
        if (occurs[p]) begin
          if (residual_count[p] == 0) begin
            unseen++;
          end else begin
            real mean;
            mean = real'(residual_sum[p]) / real'(residual_count[p]);
            if (mean < 0.0)
              mean = -mean;
            if (mean > worst)
              worst = mean;
            total += real'(residual_sum[p]);
            total_count += residual_count[p];
          end
        end
      report("residual seen", unseen == 0, $sformatf("%0d of %0d patterns had no symbol in %0d passes", unseen, occurring, MEASURE_PASSES));
      report("residual below one", worst < 1.0,
             $sformatf("largest mean |y + c - L(f)| over a pattern %.4f, overall mean %.4f over %0d symbols",
                       worst, total_count > 0 ? total / real'(total_count) : 0.0, total_count));

      // no correction changes direction or sign over the measured passes
      oscillating = 0;
      off_target = 0;
      for (int p = 0; p < ENTRIES; p++)
        if (occurs[p]) begin
          bit rose;
          bit fell;
          bit positive;
          bit negative;
          rose = 1'b0;
          fell = 1'b0;
          positive = 1'b0;
          negative = 1'b0;
          for (int m = 0; m < MEASURE_PASSES; m++) begin
            if (m > 0 && history[m][p] > history[m-1][p])
              rose = 1'b1;
            if (m > 0 && history[m][p] < history[m-1][p])
              fell = 1'b1;
            if (history[m][p] > 0)
              positive = 1'b1;
            if (history[m][p] < 0)
              negative = 1'b1;
          end
          if ((rose && fell) || (positive && negative))
            oscillating++;
          if (history[MEASURE_PASSES-1][p] != -offset[p])
            off_target++;
        end
      report("no oscillation", oscillating == 0, $sformatf("%0d corrections changed direction or sign over %0d passes", oscillating, MEASURE_PASSES));
      report("correction held", off_target == 0, $sformatf("%0d corrections differ from minus the offset at the end", off_target));
      report("decisions", decision_mismatches == 0, $sformatf("%0d wrong final decisions while measuring", decision_mismatches));
    end
    report("patterns", pattern_mismatches == 0 && e11_frames > 0,
           $sformatf("%0d patterns at E11 differ from the symbol stream over %0d frames", pattern_mismatches, e11_frames));

    // stop the samples and read entries back through the configuration port
    run_samples = 1'b0;
    repeat (40) @(negedge clk);
    readback_wrong = 0;
    for (int k = 0, found = 0; found < READBACK_PATTERNS && k < 64 * ENTRIES; k++) begin
      int p;
      p = (k * 67 + 5) % ENTRIES;
      if (!occurs[p])
        continue;
      found++;
      put_word(header(7, 27'(p)));
      get_word(word);
      get_word(mean_word);
      get_word(hits_word);
      if (word != status_word(7, 0) || mean_word[31:24] != 8'h0 || hits_word[31:16] != 16'h0
          || correction_of(mean_word[23:0]) != -offset[p] || hits_word[15:0] == 16'h0) begin
        readback_wrong++;
        $display("  readback %03h: %08h %08h %08h, offset %0d", p, word, mean_word, hits_word, offset[p]);
      end
    end
    report("readback", readback_wrong == 0, $sformatf("%0d of %0d read-back entries wrong", readback_wrong, READBACK_PATTERNS));

    $display("convergence step %0d order %0d: %0d passed, %0d failed", step, order, passed, failed);
    if (failed != 0)
      $fatal(1, "convergence step %0d failed", step);
    $finish;
  end

endmodule
