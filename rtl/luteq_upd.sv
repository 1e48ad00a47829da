module luteq_upd
  import luteq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                      scan_out,

  // updates, symbol 10*q+s from slice s of equalizer q
  input  logic [SYMBOLS-1:0]              update_valid,
  input  logic [SYMBOLS*PATTERN_BITS-1:0] update_pattern,
  input  logic [SYMBOLS*ERROR_BITS-1:0]   update_error,

  // refresh, one copy for each equalizer
  output logic [EQS-1:0]                  refresh_valid,
  output logic [EQS*7-1:0]                refresh_address,
  output logic [EQS*64-1:0]               refresh_data,

  // register bus
  input  logic                            reg_request_valid,
  input  logic                            reg_request_write,
  input  logic [REG_ADDRESS_BITS-1:0]     reg_request_address,
  input  logic [REG_DATA_BITS-1:0]        reg_request_data,
  output logic                            reg_response_valid,
  output logic [REG_DATA_BITS-1:0]        reg_response_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_BITS = PATTERN_BITS - BANK_BITS;
  localparam int SYMBOL_BITS = $clog2(SYMBOLS);
  localparam int LEVEL_BITS = MEAN_BITS - MEAN_FRACTION + 1;
  localparam int COPY_WORD_BITS = PATTERN_BITS - 3;
  localparam int COPY_DATA_BITS = 8 * CORRECTION_BITS;

  logic                                 rst_n_q;
  logic                                 operating;
  logic                                 core_rst_n;
  logic                                 sweep_write;
  logic [WORD_BITS-1:0]                 sweep_word;

  logic [SYMBOLS-1:0]                   valid;
  logic [SYMBOLS-1:0][BANKS-1:0]        request;
  logic [SYMBOLS-1:0][WORD_BITS-1:0]    word;
  logic [SYMBOLS-1:0][ERROR_BITS-1:0]   error;

  logic [STEP_BITS-1:0]                 step_next;
  logic [MEAN_BITS-1:0]                 mean_stage;
  logic [HITS_BITS-1:0]                 hit_stage;
  logic [BANKS-1:0]                     access_select;
  logic                                 access_preload;
  logic [WORD_BITS-1:0]                 access_word;

  logic [BANKS-1:0]                     refresh_select;
  logic [WORD_BITS-1:0]                 refresh_word;
  logic [BANKS-1:0]                     update_taken;
  logic [BANKS-1:0]                     access_taken;
  logic [BANKS-1:0]                     entry_refresh;
  logic [BANKS-1:0]                     entry_access;
  logic [BANKS-1:0][WORD_BITS-1:0]      entry_address;
  logic [BANKS-1:0][MEAN_BITS-1:0]      entry_mean;
  logic [BANKS-1:0][HITS_BITS-1:0]      entry_hits;
  logic [BANKS-1:0][LEVEL_BITS-1:0]     entry_level;

  logic                                 send;
  logic [COPY_WORD_BITS-1:0]            send_address;
  logic [COPY_DATA_BITS-1:0]            send_data;

  // reset from the top, registered once
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // memory sweep, with the rest held in reset until it ends
  luteq_upd_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .operating   (operating),
    .sweep_write (sweep_write),
    .sweep_word  (sweep_word)
  );

  assign core_rst_n = rst_n_q & operating;

  // input registers, one group on the edge of each equalizer
  for (genvar q = 0; q < EQS; q++) begin : g_input
    luteq_upd_input u_input (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .update_valid   (update_valid[SLICES*q +: SLICES]),
      .update_pattern (update_pattern[SLICES*PATTERN_BITS*q +: SLICES*PATTERN_BITS]),
      .update_error   (update_error[SLICES*ERROR_BITS*q +: SLICES*ERROR_BITS]),
      .valid          (valid[SLICES*q +: SLICES]),
      .request        (request[SLICES*q +: SLICES]),
      .word           (word[SLICES*q +: SLICES]),
      .error          (error[SLICES*q +: SLICES])
    );
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SYMBOLS-1:0]     bank_request;
    logic                   take_update;
    logic                   take_refresh;
    logic                   take_access;
    logic [SYMBOL_BITS-1:0] winner;
    logic                   read_enable;
    logic [WORD_BITS-1:0]   read_address;
    logic                   update;
    logic                   refresh;
    logic                   access;
    logic [WORD_BITS-1:0]   address;
    logic [ERROR_BITS-1:0]  granted_error;

    for (genvar i = 0; i < SYMBOLS; i++) begin : g_request
      assign bank_request[i] = request[i][b];
    end

    luteq_upd_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .request        (bank_request),
      .refresh_select (refresh_select[b]),
      .access_select  (access_select[b]),
      .update_taken   (update_taken[b]),
      .access_taken   (access_taken[b]),
      .take_update    (take_update),
      .take_refresh   (take_refresh),
      .take_access    (take_access),
      .winner         (winner)
    );

    luteq_upd_crossbar u_crossbar (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .take_update  (take_update),
      .take_refresh (take_refresh),
      .take_access  (take_access),
      .winner       (winner),
      .word         (word),
      .error        (error),
      .refresh_word (refresh_word),
      .access_word  (access_word),
      .read_enable  (read_enable),
      .read_address (read_address),
      .update       (update),
      .refresh      (refresh),
      .access       (access),
      .address      (address),
      .update_error (granted_error)
    );

    luteq_upd_bank u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .update         (update),
      .refresh        (refresh),
      .access         (access),
      .address        (address),
      .update_error   (granted_error),
      .access_preload (access_preload),
      .step_next      (step_next),
      .mean_stage     (mean_stage),
      .hit_stage      (hit_stage),
      .sweep_write    (sweep_write),
      .sweep_word     (sweep_word),
      .entry_refresh  (entry_refresh[b]),
      .entry_access   (entry_access[b]),
      .entry_address  (entry_address[b]),
      .entry_mean     (entry_mean[b]),
      .entry_hits     (entry_hits[b])
    );

    assign entry_level[b] = entry_mean[b][MEAN_BITS-1:MEAN_FRACTION-1];
  end

  // register bus
  luteq_upd_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_request_valid   (reg_request_valid),
    .reg_request_write   (reg_request_write),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_response_valid  (reg_response_valid),
    .reg_response_data   (reg_response_data),
    .step_next           (step_next),
    .mean_stage          (mean_stage),
    .hit_stage           (hit_stage),
    .access_select       (access_select),
    .access_preload      (access_preload),
    .access_word         (access_word),
    .access_taken        (access_taken),
    .access_done         (entry_access),
    .entry_mean          (entry_mean),
    .entry_hits          (entry_hits),
    .update_valid        (valid),
    .update_taken        (update_taken)
  );

  // refresh sequencer and copy word
  luteq_upd_refresh u_refresh (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .refresh_select (refresh_select),
    .refresh_word  (refresh_word),
    .entry_refresh (entry_refresh),
    .entry_address (entry_address),
    .entry_level   (entry_level),
    .send          (send),
    .send_address  (send_address),
    .send_data     (send_data)
  );

  // refresh outputs, one register on the edge of each equalizer
  for (genvar q = 0; q < EQS; q++) begin : g_refresh
    luteq_upd_refresh_port u_port (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .send            (send),
      .send_address    (send_address),
      .send_data       (send_data),
      .refresh_valid   (refresh_valid[q]),
      .refresh_address (refresh_address[COPY_WORD_BITS*q +: COPY_WORD_BITS]),
      .refresh_data    (refresh_data[COPY_DATA_BITS*q +: COPY_DATA_BITS])
    );
  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
