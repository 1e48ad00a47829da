module upd_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import luteq_pkg::*;

  localparam int PATTERNS = 1024;
  localparam int RESPONSE_LIMIT = 40;
  localparam int CYCLE_LIMIT = 60000;
  localparam logic [7:0] ADDRESS_STEP = 8'h00;
  localparam logic [7:0] ADDRESS_MEAN = 8'h02;
  localparam logic [7:0] ADDRESS_HITS = 8'h03;
  localparam logic [7:0] ADDRESS_ENTRY = 8'h04;

  // an entry of bank 7 away from word 0, with a mean far from zero
  localparam logic [9:0] PRELOAD_PATTERN = 10'h017;
  localparam logic [23:0] PRELOAD_MEAN = 24'h400000;
  localparam logic [15:0] PRELOAD_HITS = 16'h1234;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           request_valid = 1'b0;
  logic                           request_write = 1'b0;
  logic [REG_ADDRESS_BITS-1:0]    request_address = '0;
  logic [REG_DATA_BITS-1:0]       request_data = '0;
  logic                           response_valid;
  logic [REG_DATA_BITS-1:0]       response_data;
  logic [EQS-1:0]                 refresh_valid;
  logic [EQS*7-1:0]               refresh_address;
  logic [EQS*64-1:0]              refresh_data;
  logic [7:0]                     scan_out;

  luteq_upd dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .update_valid        ('0),
    .update_pattern      ('0),
    .update_error        ('0),
    .refresh_valid       (refresh_valid),
    .refresh_address     (refresh_address),
    .refresh_data        (refresh_data),
    .reg_request_valid   (request_valid),
    .reg_request_write   (request_write),
    .reg_request_address (request_address),
    .reg_request_data    (request_data),
    .reg_response_valid  (response_valid),
    .reg_response_data   (response_data)
  );

  always #0.3545 clk = ~clk;

  string test_name = "short_reset";
  int cycle = 0;
  int errors = 0;

  // partition life from its own registered copy of rst_n: cycle 0 is the first one out of reset
  logic reset_copy = 1'b0;
  int life = -1;

  always @(posedge clk) begin
    cycle++;
    reset_copy = rst_n;
    life = reset_copy ? life + 1 : -1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d (partition cycle %0d): %s", cycle, life, message);
  endfunction

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // inputs change just after an edge, outputs are read just before the next one
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_life(int target);
    while (life < target) next_cycle();
  endtask

  function automatic int refresh_bank(int at_life);
    return (at_life - 128) & (BANKS - 1);
  endfunction

  // one request for one cycle, then its response within the limit
  task automatic request(bit write, logic [7:0] address, logic [23:0] data, output logic [23:0] value);
    int waited;
    request_valid = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    next_cycle();
    request_valid = 1'b0;
    request_data = 24'($urandom);
    waited = 0;
    while (!response_valid) begin
      next_cycle();
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        fail($sformatf("no response to the request for address %02h", address));
        value = 'x;
        return;
      end
    end
    value = response_data;
    next_cycle();
  endtask

  task automatic readback(logic [9:0] pattern, output logic [23:0] mean, output logic [15:0] hits);
    logic [23:0] value;
    request(1'b1, ADDRESS_ENTRY, 24'(pattern), value);
    request(1'b0, ADDRESS_MEAN, '0, mean);
    request(1'b0, ADDRESS_HITS, '0, value);
    hits = value[15:0];
  endtask

  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  // A preload's write is under way when a reset of one cycle reaches the partition. The sweep must
  // still leave every entry at zero. The top never sends so short a pulse, because the specification
  // asks for two rising edges of the lane's reset, so this holds only at the partition's own ports.
  task automatic test_short_reset();
    logic [23:0] value;
    logic [23:0] mean;
    logic [15:0] hits;
    int decided;
    int nonzero;

    reset_for(4);
    wait_life(140);
    readback(PRELOAD_PATTERN, mean, hits);
    if (mean != 0 || hits != 0) fail($sformatf("pattern %03h holds %h %h after the sweep", PRELOAD_PATTERN, mean, hits));
    request(1'b1, ADDRESS_MEAN, PRELOAD_MEAN, value);
    request(1'b1, ADDRESS_HITS, 24'(PRELOAD_HITS), value);
    request(1'b1, ADDRESS_ENTRY, 24'({1'b1, PRELOAD_PATTERN}), value);
    readback(PRELOAD_PATTERN, mean, hits);
    if (mean != PRELOAD_MEAN || hits != PRELOAD_HITS)
      fail($sformatf("pattern %03h holds %h %h after its preload", PRELOAD_PATTERN, mean, hits));
    request(1'b1, ADDRESS_MEAN, PRELOAD_MEAN, value);
    request(1'b1, ADDRESS_HITS, 24'(PRELOAD_HITS), value);

    // the entry command is decided two cycles after its request, one more if the refresh
    // takes the bank, and the phase is chosen so that no refresh meets the bank until the write
    while (refresh_bank(life + 2) == 7 || refresh_bank(life + 3) == 7 || refresh_bank(life + 4) == 7
           || refresh_bank(life + 5) == 7)
      next_cycle();
    decided = life + 2;
    request_valid = 1'b1;
    request_write = 1'b1;
    request_address = ADDRESS_ENTRY;
    request_data = 24'({1'b1, PRELOAD_PATTERN});
    next_cycle();
    request_valid = 1'b0;

    // the write falls at the end of cycle decided + 3, which is the only cycle of reset
    wait_life(decided + 2);
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    if (life != 0) fail($sformatf("partition cycle %0d after the short reset, not 0", life));

    wait_life(140);
    nonzero = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      readback(10'(pattern), mean, hits);
      if (mean != 0 || hits != 0) begin
        nonzero++;
        fail($sformatf("pattern %03h holds mean %h hits %h after the sweep", pattern, mean, hits));
      end
    end
    $display("%0d of %0d entries not zero after a reset of one cycle", nonzero, PATTERNS);
  endtask

  // Requests in the sweep, the last cycle included, find the request register in reset and get no
  // response. The top's register bus is itself in reset then, so only the partition's ports see them.
  task automatic test_sweep_request();
    logic [23:0] value;
    int responses;
    int sweep_requests;

    reset_for(4);
    responses = 0;
    sweep_requests = 0;
    while (life < 128) begin
      request_valid = life inside {0, 1, 63, 64, 126, 127};
      if (request_valid) sweep_requests++;
      request_write = 1'b0;
      request_address = ADDRESS_STEP;
      next_cycle();
      request_valid = 1'b0;
      if (response_valid) responses++;
    end
    repeat (20) begin
      if (response_valid) responses++;
      next_cycle();
    end
    if (sweep_requests != 6) fail($sformatf("%0d requests in the sweep, not 6", sweep_requests));
    if (responses != 0) fail($sformatf("%0d responses to requests made in the sweep", responses));

    request(1'b0, ADDRESS_STEP, '0, value);
    if (value != 24'd6) fail($sformatf("step %0d after reset, not 6", value));
    request(1'b1, ADDRESS_STEP, 24'd9, value);
    request(1'b0, ADDRESS_STEP, '0, value);
    if (value != 24'd9) fail($sformatf("step %0d after a write of 9", value));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "short_reset": test_short_reset();
      "sweep_request": test_sweep_request();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (5) next_cycle();
    finish_run();
  end

endmodule
