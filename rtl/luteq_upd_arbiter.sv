module luteq_upd_arbiter
  import luteq_pkg::*;
#(
  localparam int SYMBOL_BITS = $clog2(SYMBOLS)
)(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SYMBOLS-1:0]                  request,
  input  logic                                refresh_select,
  input  logic                                access_select,
  output logic                                update_taken,
  output logic                                access_taken,
  output logic                                take_update,
  output logic                                take_refresh,
  output logic                                take_access,
  output logic [SYMBOL_BITS-1:0]              winner
);

  // lowest set bit, as x & -x
  function automatic logic [SYMBOLS-1:0] lowest(input logic [SYMBOLS-1:0] requests);
    return requests & (~requests + 1'b1);
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] index_of(input logic [SYMBOLS-1:0] one_hot);
    logic [SYMBOL_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      index = index | ({SYMBOL_BITS{one_hot[i]}} & SYMBOL_BITS'(i));
    end
    return index;
  endfunction

  logic                   access_here;
  logic                   free;
  logic [SYMBOLS-1:0]     from_pointer;
  logic [SYMBOLS-1:0]     ahead;
  logic [SYMBOLS-1:0]     grant;
  logic [SYMBOLS-1:0]     grant_rotated;
  logic [SYMBOL_BITS-1:0] pointer;

  // refresh first, then a waiting access
  assign access_here = access_select & ~refresh_select;
  assign access_taken = access_here;
  assign free = ~refresh_select & ~access_here;

  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      from_pointer[i] = (SYMBOL_BITS'(i) >= pointer);
    end
  end

  // round robin from the pointer, the slot taken only where refresh and access leave it free
  assign ahead = request & from_pointer;
  assign grant = (|ahead) ? lowest(ahead) : lowest(request);
  assign update_taken = (|request) & free;

  // winner plus one, modulo the requester count
  assign grant_rotated = {grant[SYMBOLS-2:0], grant[SYMBOLS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (update_taken) begin
      pointer <= index_of(grant_rotated);
    end
  end

  // decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_update <= 1'b0;
      take_refresh <= 1'b0;
      take_access <= 1'b0;
    end else begin
      take_update <= update_taken;
      take_refresh <= refresh_select;
      take_access <= access_here;
    end
  end

  always_ff @(posedge clk) begin
    winner <= index_of(grant);
  end

endmodule
