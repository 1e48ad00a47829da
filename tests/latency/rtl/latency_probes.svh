  // RTL: the arbiters' requests and grants in their decision cycle
  assign port_valid[0] = dut.u_eq0.update_valid;
  assign port_valid[1] = dut.u_eq1.update_valid;
  assign port_valid[2] = dut.u_eq2.update_valid;
  assign port_valid[3] = dut.u_eq3.update_valid;
  assign port_pattern[0] = dut.u_eq0.update_pattern;
  assign port_pattern[1] = dut.u_eq1.update_pattern;
  assign port_pattern[2] = dut.u_eq2.update_pattern;
  assign port_pattern[3] = dut.u_eq3.update_pattern;
  assign port_error[0] = dut.u_eq0.update_error;
  assign port_error[1] = dut.u_eq1.update_error;
  assign port_error[2] = dut.u_eq2.update_error;
  assign port_error[3] = dut.u_eq3.update_error;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_request[b] = dut.u_upd.g_bank[b].u_arbiter.request;
    assign bank_taken[b] = dut.u_upd.g_bank[b].u_arbiter.update_taken;
    assign bank_grant[b] = dut.u_upd.g_bank[b].u_arbiter.grant;
    assign write_enable[b] = dut.u_upd.g_bank[b].u_bank.u_ram.u_macro.wen_in;
    assign write_address[b] = dut.u_upd.g_bank[b].u_bank.u_ram.u_macro.waddr_in;
    assign write_data[b] = dut.u_upd.g_bank[b].u_bank.u_ram.u_macro.wdata_in;
  end

  assign probes_ready = 1'b1;
