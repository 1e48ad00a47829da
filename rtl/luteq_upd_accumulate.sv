module luteq_upd_accumulate
  import luteq_pkg::*;
(
  input  logic [MEAN_BITS-1:0] last_mean,
  input  logic [HITS_BITS-1:0] last_hits,
  input  logic [MEAN_BITS-1:0] base_mean,
  input  logic [HITS_BITS-1:0] base_hits,
  input  logic                 select_last,
  input  logic                 select_base,
  input  logic [STEP_BITS-1:0] step,
  input  logic [MEAN_BITS-1:0] target,
  input  logic                 load_stage,
  input  logic [MEAN_BITS-1:0] mean_stage,
  input  logic [HITS_BITS-1:0] hit_stage,
  output logic [MEAN_BITS-1:0] mean,
  output logic [HITS_BITS-1:0] hits,
  output logic [MEAN_BITS-1:0] new_mean,
  output logic [HITS_BITS-1:0] new_hits
);

  logic signed [MEAN_BITS-1:0] signed_mean;
  logic [MEAN_BITS-1:0]        shifted;
  logic [4:0]                  half_bit;
  logic                        above_half;
  logic                        carry_in;
  logic [MEAN_BITS-1:0]        addend;

  // forwarding select, both off for a preload
  assign mean = ({MEAN_BITS{select_last}} & last_mean) | ({MEAN_BITS{select_base}} & base_mean);
  assign hits = ({HITS_BITS{select_last}} & last_hits) | ({HITS_BITS{select_base}} & base_hits);

  // The 25-bit difference is never formed, to keep the loop short. Because u * 2^15 >>> step is exact,
  // the step rounded with halves downwards is m' = m + target + ~(m >>> step) + 1 - m[step - 1].
  assign signed_mean = mean;
  assign shifted = signed_mean >>> step;
  assign half_bit = 5'(step) - 5'd1;
  assign above_half = (step != '0) & mean[half_bit];
  assign carry_in = ~above_half;

  // a preload or the sweep puts the mean stage in place of the target, with m at zero
  assign addend = load_stage ? mean_stage : target;
  assign new_mean = mean + ~shifted + addend + MEAN_BITS'(carry_in);

  // hit count
  always_comb begin
    if (load_stage) begin
      new_hits = hit_stage;
    end else if (&hits) begin
      new_hits = hits;
    end else begin
      new_hits = hits + 1'b1;
    end
  end

endmodule
