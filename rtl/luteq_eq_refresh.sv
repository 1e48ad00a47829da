module luteq_eq_refresh (
  input  logic        clk,
  input  logic        reset_n,

  // refresh from the update partition
  input  logic        refresh_valid,
  input  logic [6:0]  refresh_address,
  input  logic [63:0] refresh_data,

  // write port of all table copies
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  logic [7:0] sweep_count;
  logic [7:0] sweep_next;
  logic       sweeping;

  // sweep, word s cleared in cycle s after reset
  assign sweep_next = !reset_n ? 8'd0 : sweep_count + {7'd0, ~sweep_count[7]};
  assign sweeping = ~sweep_next[7];

  always_ff @(posedge clk) begin
    sweep_count <= sweep_next;
  end

  // the write port register runs every cycle and the sweep takes it ahead
  // of the refresh, so the copies are written straight from flops
  always_ff @(posedge clk) begin
    write_enable <= sweeping | refresh_valid;
    write_address <= sweeping ? sweep_next[6:0] : refresh_address;
    write_data <= sweeping ? '0 : refresh_data;
  end

endmodule
