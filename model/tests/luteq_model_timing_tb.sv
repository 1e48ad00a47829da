module luteq_model_timing_tb;
  import luteq_model_test_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [319:0] sample_data = {40{8'd96}};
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

  // cycle number, sampled at falling edges
  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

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

  // configuration port
  task automatic put_word(logic [31:0] word, output longint taken);
    config_in_data = word;
    config_in_valid = 1'b1;
    while (config_in_ready !== 1'b1)
      @(negedge clk);
    taken = cycle;
    @(negedge clk);
    config_in_valid = 1'b0;
  endtask

  task automatic get_reply(int count, output logic [31:0] words [3], output longint first);
    first = -1;
    for (int k = 0; k < count; k++) begin
      while (config_out_valid !== 1'b1)
        @(negedge clk);
      if (k == 0)
        first = cycle;
      words[k] = config_out_data;
      @(negedge clk);
    end
  endtask

  // words offered in consecutive cycles, with the cycle that took each
  task automatic put_burst(logic [31:0] burst [$], output longint taken [$]);
    taken.delete();
    config_in_valid = 1'b1;
    foreach (burst[k]) begin
      config_in_data = burst[k];
      while (config_in_ready !== 1'b1)
        @(negedge clk);
      taken.push_back(cycle);
      @(negedge clk);
    end
    config_in_valid = 1'b0;
  endtask

  task automatic get_words(int count, output logic [31:0] words [3], output longint at [3]);
    for (int k = 0; k < count; k++) begin
      while (config_out_valid !== 1'b1)
        @(negedge clk);
      at[k] = cycle;
      words[k] = config_out_data;
      @(negedge clk);
    end
  endtask

  // decisions leaving the lane
  longint decision_cycles [$];
  logic [79:0] decision_frames [$];

  always @(negedge clk)
    if (decision_valid) begin
      decision_cycles.push_back(cycle);
      decision_frames.push_back(decision_data);
    end

  function automatic int refresh_bank(longint at, longint zero);
    return int'((at - zero) % 16);
  endfunction

  initial begin : main
    longint zero;
    longint a;
    longint dummy;
    longint first;
    longint start;
    longint expected;
    logic [31:0] words [3];
    bit ok;
    int waits;

    // reset assertion and release through the synchronizer
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (config_in_ready !== 1'b1)
      @(negedge clk);
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    ok = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      @(negedge clk);
      if (config_in_ready != (k < 4))
        ok = 1'b0;
    end
    report("reset entry", ok, "ready falls in the third cycle after the edge that samples rst_n low");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (config_in_ready !== 1'b1)
      @(negedge clk);
    zero = cycle;
    report("reset release", zero - start == 132, $sformatf("ready rises %0d cycles after the release is driven (4 + 128 expected)", zero - start));

    // packet latencies
    put_word(header(4, 27'd9), a);
    report("first word", a == zero, "a header offered in cycle 128 is taken in that cycle");
    get_reply(1, words, first);
    report("write step", first == a + 6 && words[0] == status_word(4, 0), $sformatf("reply %08h after %0d cycles (6 expected)", words[0], first - a));
    report("ready after reply", config_in_ready, "ready is high in the cycle after the last reply word");

    put_word(header(5, 27'd0), a);
    get_reply(2, words, first);
    report("read step", first == a + 6 && words[0] == status_word(5, 0) && words[1] == 32'd9,
           $sformatf("reply %08h %08h after %0d cycles", words[0], words[1], first - a));

    put_word(header(12, 27'd0), a);
    get_reply(1, words, first);
    report("bad opcode", first == a + 3 && words[0] == status_word(12, 2), $sformatf("reply %08h after %0d cycles", words[0], first - a));

    put_word(header(8, 27'd2), a);
    get_reply(1, words, first);
    report("bad counter", first == a + 3 && words[0] == status_word(8, 2), $sformatf("reply %08h after %0d cycles", words[0], first - a));

    // discarded words: three stray data words, then a preload cut short after one data word
    put_word(32'h0000_0001, dummy);
    put_word(32'h0000_0002, dummy);
    put_word(32'h0000_0003, dummy);
    put_word(header(6, 27'h2a5), dummy);
    put_word(32'h0012_3456, dummy);
    put_word(header(8, 27'd1), a);
    get_reply(2, words, first);
    report("discarded words", first == a + 3 && words[0] == status_word(8, 0) && words[1] == 32'd5,
           $sformatf("reply %08h %08h after %0d cycles (5 words expected)", words[0], words[1], first - a));

    // preload waits one cycle when the refresh holds its bank
    waits = 0;
    for (int trial = 0; trial < 20; trial++) begin
      int pattern;
      pattern = 16 * trial + 5;
      repeat (trial) @(negedge clk);
      put_word(header(6, 27'(pattern)), dummy);
      put_word(32'(trial * 1000 + 7), dummy);
      put_word(32'(trial + 1), a);
      expected = a + 18 + (refresh_bank(a + 13, zero) == 5 ? 1 : 0);
      waits += int'(refresh_bank(a + 13, zero) == 5);
      get_reply(1, words, first);
      if (first != expected || words[0] != status_word(6, 0)) begin
        report("preload", 1'b0, $sformatf("trial %0d reply %08h at %0d, expected %0d", trial, words[0], first - a, expected - a));
        break;
      end
      put_word(header(7, 27'(pattern)), a);
      expected = a + 18 + (refresh_bank(a + 5, zero) == 5 ? 1 : 0);
      waits += int'(refresh_bank(a + 5, zero) == 5);
      get_reply(3, words, first);
      if (first != expected || words[0] != status_word(7, 0) || words[1] != 32'(trial * 1000 + 7) || words[2] != 32'(trial + 1)) begin
        report("readback", 1'b0, $sformatf("trial %0d reply %08h %08h %08h at %0d, expected %0d", trial, words[0], words[1], words[2],
                                           first - a, expected - a));
        break;
      end
      if (trial == 19)
        report("preload and readback", waits > 0,
               $sformatf("20 pairs, replies 18 cycles after the last word, 19 in the %0d cases where the refresh held the bank", waits));
    end

    // one word a cycle through both port buffers
    begin : throughput
      logic [31:0] burst [$];
      longint taken [$];
      longint at [3];
      burst = {header(6, 27'h3f0), 32'h00ab_cdef, 32'h0000_1234};
      put_burst(burst, taken);
      get_reply(1, words, first);
      ok = taken.size() == 3 && taken[1] == taken[0] + 1 && taken[2] == taken[0] + 2 && words[0] == status_word(6, 0);
      burst = {header(7, 27'h3f0)};
      put_burst(burst, taken);
      get_words(3, words, at);
      ok = ok && at[1] == at[0] + 1 && at[2] == at[0] + 2 && words[0] == status_word(7, 0)
           && words[1] == 32'h00ab_cdef && words[2] == 32'h0000_1234;
      report("throughput", ok, $sformatf("preload taken in cycles +0 +1 +2, readback words %08h %08h %08h in cycles +0 +%0d +%0d",
                                         words[0], words[1], words[2], at[1] - at[0], at[2] - at[0]));
    end

    // a held response: two words wait in each buffer, and the engine takes the next header
    // in the cycle after the last response word has gone
    begin : held
      longint taken [4];
      longint held_at;
      string seen;
      config_out_ready = 1'b0;
      config_in_valid = 1'b1;
      for (int k = 0; k < 3; k++) begin
        config_in_data = header(5, 27'(k));
        while (config_in_ready !== 1'b1)
          @(negedge clk);
        taken[k] = cycle;
        @(negedge clk);
      end
      config_in_data = header(5, 27'd3);
      ok = taken[1] == taken[0] + 1 && taken[2] == taken[0] + 2;
      for (int k = 0; k < 20; k++) begin
        if (config_in_ready !== 1'b0 || config_out_valid !== (cycle >= taken[0] + 6))
          ok = 1'b0;
        @(negedge clk);
      end
      if (config_out_data !== status_word(5, 0))
        ok = 1'b0;
      report("input buffer full", ok, $sformatf("words taken in cycles +0 +%0d +%0d, then ready low with the reply held from +6",
                                                taken[1] - taken[0], taken[2] - taken[0]));

      held_at = cycle;
      config_out_ready = 1'b1;
      taken[3] = -1;
      seen = "";
      for (int k = 0; k < 30; k++) begin
        if (taken[3] >= 0)
          config_in_valid = 1'b0;
        else if (config_in_ready)
          taken[3] = cycle;
        if (config_out_valid)
          seen = {seen, $sformatf(" +%0d", cycle - held_at)};
        @(negedge clk);
      end
      ok = taken[3] == held_at + 3;
      report("ready after a held reply", ok, $sformatf("fourth word taken at +%0d (3 expected)", taken[3] - held_at));
      report("held replies", seen == " +0 +1 +7 +8 +14 +15 +21 +22",
             $sformatf("reply words in cycles%s after the release", seen));
    end

    // decision latency with a frame in every cycle, and the frames kept over an idle
    decision_cycles.delete();
    decision_frames.delete();
    @(negedge clk);
    start = cycle;
    sample_valid = 1'b1;
    repeat (30) @(negedge clk);
    sample_valid = 1'b0;
    repeat (40) @(negedge clk);
    ok = decision_cycles.size() == 19;
    foreach (decision_cycles[k])
      if (decision_cycles[k] != start + longint'(k) + 18)
        ok = 1'b0;
    report("decision latency", ok, $sformatf("%0d of 30 frames out, first after %0d cycles (18 expected), eleven held",
                                             decision_cycles.size(), decision_cycles.size() > 0 ? decision_cycles[0] - start : -1));

    // tap apply while idle: the held frame is issued with the apply and uses the new taps
    put_word(header(1, {4'(2), 15'h0, 8'd32}), a);
    get_reply(1, words, first);
    report("write tap", first == a + 6 && words[0] == status_word(1, 0), $sformatf("reply %08h", words[0]));
    put_word(header(2, {4'(2), 2'd3, 1'b1, 20'h0}), a);
    get_reply(2, words, first);
    report("read active tap", words[0] == status_word(2, 0) && words[1] == 32'd64, $sformatf("reply %08h %08h", words[0], words[1]));
    put_word(header(3, 27'd0), a);
    get_reply(1, words, first);
    report("apply", first == a + 3 && words[0] == status_word(3, 0), $sformatf("reply %08h after %0d cycles", words[0], first - a));
    put_word(header(1, {4'(3), 15'h0, 8'd5}), a);
    get_reply(1, words, first);
    report("busy", first == a + 3 && words[0] == status_word(1, 1), $sformatf("reply %08h after %0d cycles", words[0], first - a));
    put_word(header(2, {4'(3), 2'd1, 1'b0, 20'h0}), a);
    get_reply(2, words, first);
    report("busy wrote nothing", words[1] == 32'd0, $sformatf("shadow tap 3 reads %08h", words[1]));

    decision_cycles.delete();
    decision_frames.delete();
    sample_valid = 1'b1;
    repeat (20) @(negedge clk);
    sample_valid = 1'b0;
    repeat (10) @(negedge clk);
    // frames 19 to 28 were held in the stages and keep the old taps, frame 29 takes the new ones
    ok = decision_frames.size() == 20;
    foreach (decision_frames[k]) begin
      logic [79:0] expect_frame;
      expect_frame = k < 10 ? {40{2'd3}} : {40{2'd2}};
      if (decision_frames[k] != expect_frame)
        ok = 1'b0;
    end
    report("apply frame", ok, $sformatf("%0d frames out, the ten held frames decide 3 and the rest 2 at half gain", decision_frames.size()));
    put_word(header(2, {4'(2), 2'd2, 1'b1, 20'h0}), a);
    get_reply(2, words, first);
    report("active tap after apply", words[1] == 32'd32, $sformatf("active tap 2 reads %08h", words[1]));
    put_word(header(1, {4'(3), 15'h0, 8'd5}), a);
    get_reply(1, words, first);
    report("write tap after apply", words[0] == status_word(1, 0), $sformatf("reply %08h", words[0]));

    // reset in the middle of a reply drops config_out_valid in the first reset cycle
    put_word(header(7, 27'h005), a);
    config_out_ready = 1'b0;
    while (config_out_valid !== 1'b1)
      @(negedge clk);
    rst_n = 1'b0;
    ok = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      @(negedge clk);
      if (config_out_valid != (k < 4))
        ok = 1'b0;
    end
    report("reset in a reply", ok, "config_out_valid held until the reset reaches the lane, then low");
    config_out_ready = 1'b1;
    rst_n = 1'b1;

    $display("timing: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "timing test failed");
    $finish;
  end

endmodule
