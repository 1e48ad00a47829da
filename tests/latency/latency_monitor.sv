module latency_monitor
  import luteq_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         done,

  // equalizer update ports
  input  logic [EQS-1:0][SLICES-1:0]                   port_valid,
  input  logic [EQS-1:0][SLICES-1:0][PATTERN_BITS-1:0] port_pattern,
  input  logic [EQS-1:0][SLICES-1:0][ERROR_BITS-1:0]   port_error,

  // bank decisions
  input  logic [BANKS-1:0][SYMBOLS-1:0]                bank_request,
  input  logic [BANKS-1:0]                             bank_taken,
  input  logic [BANKS-1:0][SYMBOLS-1:0]                bank_grant,

  // bank write pins
  input  logic [BANKS-1:0]                             write_enable,
  input  logic [BANKS-1:0][5:0]                        write_address,
  input  logic [BANKS-1:0][63:0]                       write_data
);

  localparam int WORDS = 64;
  localparam int HITS_MAX = 65535;
  localparam int MESSAGE_LIMIT = 10;

  // the bench never writes the step, so it keeps its reset value
  localparam int STEP = 6;

  typedef struct packed {
    int          leave;
    logic [9:0]  pattern;
    logic [8:0]  error;
  } offer_t;

  typedef struct packed {
    int          leave;
    int          decided;
    int          eq;
    int          symbol;
    logic [5:0]  word;
    logic [8:0]  error;
  } accepted_t;

  int bound = 7;
  int now = 0;

  typedef enum int {
    LATE,
    UNWRITTEN,
    UNDECIDED,
    PASSED,
    DATA,
    STRAY,
    GRANT,
    OVERFLOW,
    COVERAGE,
    KINDS
  } finding_t;

  int findings [KINDS];

  // Pending offers and accepted updates are kept in rings rather than queues, because Verilator
  // mixes up the elements of an array of queues indexed inside a loop.
  localparam int OFFER_DEPTH = 8;
  localparam int ACCEPTED_DEPTH = 16;

  offer_t    offer_ring [SYMBOLS][OFFER_DEPTH];
  int        offer_head [SYMBOLS];
  int        offer_size [SYMBOLS];
  accepted_t accepted_ring [BANKS][ACCEPTED_DEPTH];
  int        accepted_head [BANKS];
  int        accepted_size [BANKS];

  int worst [EQS][BANKS];
  int count [EQS][BANKS];
  int shadow_mean [BANKS][WORDS];
  int shadow_hits [BANKS][WORDS];

  // totals
  int offers_seen = 0;
  int decided = 0;
  int dropped = 0;
  int granted = 0;
  int writes_matched = 0;
  int writes_early = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int peak_requests = 0;
  int granted_alone = 0;
  int granted_contended = 0;
  int failures = 0;
  bit traffic = 1'b0;
  bit ended = 1'b0;

  initial begin
    void'($value$plusargs("latency_bound=%d", bound));
    foreach (findings[k]) findings[k] = 0;
    foreach (worst[q, b]) begin
      worst[q][b] = -1;
      count[q][b] = 0;
    end
    foreach (offer_head[i]) begin
      offer_head[i] = 0;
      offer_size[i] = 0;
    end
    foreach (accepted_head[b]) begin
      accepted_head[b] = 0;
      accepted_size[b] = 0;
    end
    foreach (shadow_mean[b, w]) begin
      shadow_mean[b][w] = 0;
      shadow_hits[b][w] = 0;
    end
  end

  function automatic void fail(finding_t kind, string message);
    if (ended) begin
      $display("latency: %s", message);
    end else if (findings[kind] < MESSAGE_LIMIT) begin
      $display("latency: edge %0d: %s", now, message);
    end
    findings[kind]++;
    failures++;
  endfunction

  // rings
  function automatic void push_offer(int symbol, offer_t offer);
    if (offer_size[symbol] == OFFER_DEPTH) begin
      fail(OVERFLOW, $sformatf("symbol %0d has more than %0d updates waiting for a decision", symbol, OFFER_DEPTH));
      return;
    end
    offer_ring[symbol][(offer_head[symbol] + offer_size[symbol]) % OFFER_DEPTH] = offer;
    offer_size[symbol]++;
  endfunction

  function automatic offer_t pop_offer(int symbol);
    offer_t offer;
    offer = offer_ring[symbol][offer_head[symbol]];
    offer_head[symbol] = (offer_head[symbol] + 1) % OFFER_DEPTH;
    offer_size[symbol]--;
    return offer;
  endfunction

  function automatic void push_accepted(int bank, accepted_t entry);
    if (accepted_size[bank] == ACCEPTED_DEPTH) begin
      fail(OVERFLOW, $sformatf("bank %0d has more than %0d accepted updates waiting for a write", bank, ACCEPTED_DEPTH));
      return;
    end
    accepted_ring[bank][(accepted_head[bank] + accepted_size[bank]) % ACCEPTED_DEPTH] = entry;
    accepted_size[bank]++;
  endfunction

  function automatic accepted_t pop_accepted(int bank);
    accepted_t entry;
    entry = accepted_ring[bank][accepted_head[bank]];
    accepted_head[bank] = (accepted_head[bank] + 1) % ACCEPTED_DEPTH;
    accepted_size[bank]--;
    return entry;
  endfunction

  // position of the oldest accepted update for a word, or -1
  function automatic int waiting_for(int bank, logic [5:0] word);
    for (int k = 0; k < accepted_size[bank]; k++) begin
      if (accepted_ring[bank][(accepted_head[bank] + k) % ACCEPTED_DEPTH].word == word) return k;
    end
    return -1;
  endfunction

  // m' = m + ((u * 2^15 - m + r) >>> step), rounded to the nearest with halves downwards
  function automatic int next_mean(int mean, logic [8:0] error);
    int target;
    int rounding;
    target = int'(signed'(error)) * (1 << MEAN_FRACTION);
    rounding = (STEP > 0) ? (1 << (STEP - 1)) - 1 : 0;
    return mean + ((target - mean + rounding) >>> STEP);
  endfunction

  function automatic int mean_of(logic [63:0] data);
    return int'(signed'(data[MEAN_BITS-1:0]));
  endfunction

  // Every edge sees the values of the cycle before it. A port value seen at edge k was loaded
  // at edge k-1, and a write enable seen at edge k writes at edge k.
  always @(posedge clk) begin
    now++;

    // bank decisions, each taking the oldest offer of its symbol
    for (int b = 0; b < BANKS; b++) begin
      int requests;
      requests = $countones(bank_request[b]);
      if (requests > peak_requests) peak_requests = requests;
      if (bank_taken[b] && ($countones(bank_grant[b]) != 1 || (bank_grant[b] & ~bank_request[b]) != '0)) begin
        fail(GRANT, $sformatf("bank %0d grant %h is not one of its requests %h", b, bank_grant[b], bank_request[b]));
      end
      for (int i = 0; i < SYMBOLS; i++) begin
        if (bank_request[b][i]) begin
          offer_t offer;
          if (offer_size[i] == 0) begin
            fail(STRAY, $sformatf("bank %0d request of symbol %0d has no offer from the port", b, i));
            continue;
          end
          offer = pop_offer(i);
          decided++;
          if (int'(offer.pattern[3:0]) != b) begin
            fail(STRAY, $sformatf("symbol %0d pattern %h requests bank %0d", i, offer.pattern, b));
          end
          if (bank_taken[b] && bank_grant[b][i]) begin
            accepted_t entry;
            entry.leave = offer.leave;
            entry.decided = now - 1;
            entry.eq = i / SLICES;
            entry.symbol = i;
            entry.word = offer.pattern[9:4];
            entry.error = offer.error;
            push_accepted(b, entry);
            granted++;
            if (requests == 1) granted_alone++;
            else granted_contended++;
            traffic = 1'b1;
          end else begin
            dropped++;
          end
        end
      end
    end

    // bank writes, matched in grant order
    for (int b = 0; b < BANKS; b++) begin
      if (write_enable[b]) begin
        if (accepted_size[b] == 0) begin
          // the sweep writes before any update is granted
          if (traffic) begin
            fail(STRAY, $sformatf("bank %0d writes word %0d with no accepted update", b, write_address[b]));
          end else begin
            writes_early++;
          end
        end else if (waiting_for(b, write_address[b]) < 0) begin
          fail(STRAY, $sformatf("bank %0d writes word %0d, for which no accepted update waits", b, write_address[b]));
        end else begin
          accepted_t entry;
          int latency;
          int mean;
          int hits;

          // updates accepted ahead of this one and still unwritten are lost
          repeat (waiting_for(b, write_address[b])) begin
            entry = pop_accepted(b);
            fail(PASSED, $sformatf("EQ %0d symbol %0d to bank %0d word %0d, decided in cycle %0d, was passed by a later write",
                                  entry.eq, entry.symbol, b, entry.word, entry.decided));
          end

          entry = pop_accepted(b);
          latency = now - entry.leave;
          writes_matched++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency > worst[entry.eq][b]) worst[entry.eq][b] = latency;
          count[entry.eq][b]++;
          if (latency > bound) begin
            fail(LATE, $sformatf("EQ %0d symbol %0d to bank %0d word %0d took %0d cycles, over the bound of %0d",
                           entry.eq, entry.symbol, b, entry.word, latency, bound));
          end

          // written entry against a model of the bank
          mean = next_mean(shadow_mean[b][entry.word], entry.error);
          hits = (shadow_hits[b][entry.word] < HITS_MAX) ? shadow_hits[b][entry.word] + 1 : HITS_MAX;
          if (mean_of(write_data[b]) != mean || int'(write_data[b][39:24]) != hits || write_data[b][63:40] != '0) begin
            fail(DATA, $sformatf("bank %0d word %0d written as %h, expected mean %0d and %0d hits",
                           b, entry.word, write_data[b], mean, hits));
          end
          shadow_mean[b][entry.word] = mean;
          shadow_hits[b][entry.word] = hits;
        end
      end
    end

    // offers leaving the equalizers, after the decisions so that none is taken in its own cycle
    for (int q = 0; q < EQS; q++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (port_valid[q][s]) begin
          offer_t offer;
          offer.leave = now - 1;
          offer.pattern = port_pattern[q][s];
          offer.error = port_error[q][s];
          push_offer(SLICES * q + s, offer);
          offers_seen++;
        end
      end
    end
  end

  // result table and verdict
  always @(posedge done) begin
    int missing;
    int unwritten;
    int undecided;
    int worst_eq;
    int worst_bank;
    string line;

    missing = 0;
    unwritten = 0;
    undecided = 0;
    worst_eq = -1;
    worst_bank = -1;

    line = "        ";
    for (int b = 0; b < BANKS; b++) line = {line, (b < 10) ? "   b" : "  b", $sformatf("%0d", b)};
    $display("");
    $display("worst latency in cycles, from the EQ port to the bank write (bound %0d)", bound);
    $display("%s", line);
    for (int q = 0; q < EQS; q++) begin
      line = $sformatf("  EQ %0d  ", q);
      for (int b = 0; b < BANKS; b++) begin
        if (count[q][b] == 0) begin
          line = {line, "    -"};
          missing++;
        end else begin
          line = {line, $sformatf(" %4d", worst[q][b])};
          if (worst_eq < 0 || worst[q][b] > worst[worst_eq][worst_bank]) begin
            worst_eq = q;
            worst_bank = b;
          end
        end
      end
      $display("%s", line);
    end

    $display("");
    $display("accepted updates written");
    line = "        ";
    for (int b = 0; b < BANKS; b++) line = {line, (b < 10) ? "   b" : "  b", $sformatf("%0d", b)};
    $display("%s", line);
    for (int q = 0; q < EQS; q++) begin
      line = $sformatf("  EQ %0d  ", q);
      for (int b = 0; b < BANKS; b++) line = {line, $sformatf(" %4d", count[q][b])};
      $display("%s", line);
    end

    for (int b = 0; b < BANKS; b++) unwritten += accepted_size[b];
    for (int i = 0; i < SYMBOLS; i++) undecided += offer_size[i];

    $display("");
    $display("updates at the EQ ports         %0d", offers_seen);
    $display("decided by the banks            %0d", decided);
    $display("accepted alone on their bank    %0d", granted_alone);
    $display("accepted against other updates  %0d", granted_contended);
    $display("dropped                         %0d", dropped);
    $display("written and matched             %0d", writes_matched);
    $display("writes before the first grant   %0d", writes_early);
    $display("peak requests on one bank       %0d", peak_requests);
    if (writes_matched > 0) begin
      $display("latency range                   %0d to %0d cycles", latency_min, latency_max);
    end
    if (worst_eq >= 0) begin
      $display("worst entry                     %0d cycles, EQ %0d to bank %0d",
               worst[worst_eq][worst_bank], worst_eq, worst_bank);
    end

    // verdict
    ended = 1'b1;
    if (offers_seen == 0) fail(COVERAGE, "no update was seen at the EQ ports");
    if (granted == 0) fail(COVERAGE, "no update was accepted by a bank");
    if (writes_matched == 0) fail(COVERAGE, "no accepted update was written");
    if (missing > 0) fail(COVERAGE, $sformatf("%0d of the %0d (EQ, bank) pairs have no written update", missing, EQS * BANKS));
    if (granted_alone == 0) fail(COVERAGE, "no update was accepted alone on its bank");
    if (granted_contended == 0) fail(COVERAGE, "no update was accepted against other updates");
    if (unwritten > 0) fail(UNWRITTEN, $sformatf("%0d accepted updates were never written", unwritten));
    if (undecided > 0) fail(UNDECIDED, $sformatf("%0d updates never reached a bank decision", undecided));

    $display("");
    $display("findings");
    $display("  over the bound                  %0d", findings[LATE]);
    $display("  accepted, never written         %0d", findings[UNWRITTEN]);
    $display("  never decided                   %0d", findings[UNDECIDED]);
    $display("  passed by a later write         %0d", findings[PASSED]);
    $display("  wrong data written              %0d", findings[DATA]);
    $display("  write or request unmatched      %0d", findings[STRAY]);
    $display("  grant outside the requests      %0d", findings[GRANT]);
    $display("  ring overflow                   %0d", findings[OVERFLOW]);
    $display("  coverage                        %0d", findings[COVERAGE]);

    if (failures == 0) begin
      $display("latency: PASS, worst %0d cycles against a bound of %0d", latency_max, bound);
      $finish;
    end else begin
      $display("latency: FAIL, %0d findings", failures);
      $fatal(1, "update latency check failed");
    end
  end

endmodule
