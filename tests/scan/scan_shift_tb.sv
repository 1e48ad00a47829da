module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  // shift runs at 100 MHz
  localparam realtime PERIOD = 10ns;
  localparam int FLUSH_EDGES = LONGEST + 4;
  localparam int RANDOM_EDGES = LONGEST + 256;
  localparam int EDGES = 2 * FLUSH_EDGES + RANDOM_EDGES;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [LONGEST-1:0] held [CHAINS];

  scan_chain_dut u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // bit of each chain at each rising edge, from edge 1
  bit history [CHAINS][EDGES + 1];
  int edge_number = 0;

  int first_known [CHAINS];
  int flush_edge [CHAINS];
  int flush_errors [CHAINS];
  int random_errors [CHAINS];
  int state_errors [CHAINS];

  logic [31:0] lfsr [CHAINS];

  // apply one bit to every chain, clock it in and return at the falling edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    @(posedge clk);
    edge_number++;
    for (int c = 0; c < CHAINS; c++) begin
      history[c][edge_number] = bits[c];
    end
    @(negedge clk);
  endtask

  function automatic logic expected_out(int c);
    int source = edge_number - LENGTH[c] + 1;
    if (source < 1) begin
      return 1'bx;
    end
    return history[c][source] ^ INVERTING[c];
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = 1;
      flush_edge[c] = -1;
      flush_errors[c] = 0;
      random_errors[c] = 0;
      state_errors[c] = 0;
      lfsr[c] = 32'h1 + c * 32'h9e37_79b9;
    end

    // zeros from the unknown power-up state: scan_out is unknown until edge LENGTH
    for (int step = 1; step <= FLUSH_EDGES; step++) begin
      shift('0);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== INVERTING[c]) begin
          first_known[c] = step + 1;
        end
      end
    end

    // ones: the complement must arrive after exactly LENGTH edges
    for (int step = 1; step <= FLUSH_EDGES; step++) begin
      shift('1);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== expected_out(c)) begin
          flush_errors[c]++;
        end
        if (flush_edge[c] < 0 && scan_out[c] === !INVERTING[c]) begin
          flush_edge[c] = step;
        end
      end
    end

    // pseudo-random bits, a different sequence on each chain
    for (int step = 1; step <= RANDOM_EDGES; step++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = lfsr[c][0];
        lfsr[c] = (lfsr[c] >> 1) ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== expected_out(c)) begin
          random_errors[c]++;
        end
      end
    end

    // every flop in the traced order holds the bit shifted in that many edges ago
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        if (held[c][k] !== history[c][edge_number - k]) begin
          state_errors[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: length %0d first_known %0d flush_edge %0d flush_errors %0d random_errors %0d state_errors %0d",
               c, LENGTH[c], first_known[c], flush_edge[c], flush_errors[c], random_errors[c], state_errors[c]);
      if (first_known[c] != LENGTH[c] || flush_edge[c] != LENGTH[c] || flush_errors[c] != 0 ||
          random_errors[c] != 0 || state_errors[c] != 0) begin
        $error("scan chain %0d does not shift as traced", c);
      end
    end
    $display("scan shift: bench done after %0d edges", edge_number);
    $finish;
  end

endmodule
