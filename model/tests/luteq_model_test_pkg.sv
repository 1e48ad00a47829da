package luteq_model_test_pkg;

  localparam int ENTRIES = 1024;
  localparam int PASS_CYCLES = 1024;
  localparam int MEAN_ONE = 1 << 15;

  function automatic int level(logic [1:0] decision);
    return 64 * int'(decision) - 96;
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // offsets stay within 31 so the tentative decision is never flipped
  function automatic int pattern_offset(int pattern, int seed);
    return int'(mix(64'(pattern) ^ (64'(seed) << 32)) % 64'd63) - 31;
  endfunction

  function automatic int correction_of(logic [23:0] mean);
    int rounded;
    rounded = -((int'(signed'(mean)) + MEAN_ONE / 2) >>> 15);
    if (rounded < -128)
      return -128;
    if (rounded > 127)
      return 127;
    return rounded;
  endfunction

  function automatic logic [31:0] header(int opcode, logic [26:0] fields);
    return {1'b1, 4'(opcode), fields};
  endfunction

  function automatic logic [31:0] status_word(int opcode, int status);
    return {1'b1, 4'(opcode), 3'(status), 24'h0};
  endfunction

endpackage
