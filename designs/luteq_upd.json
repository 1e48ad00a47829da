{
  "top": "luteq_upd",
  "files": [
    "rtl/luteq_pkg.sv",
    "rtl/luteq_sram_64x64.sv",
    "rtl/luteq_clock_gate.sv",
    "rtl/luteq_upd_accumulate.sv",
    "rtl/luteq_upd_arbiter.sv",
    "rtl/luteq_upd_bank.sv",
    "rtl/luteq_upd_crossbar.sv",
    "rtl/luteq_upd_input.sv",
    "rtl/luteq_upd_refresh.sv",
    "rtl/luteq_upd_refresh_port.sv",
    "rtl/luteq_upd_registers.sv",
    "rtl/luteq_upd_sweep.sv",
    "rtl/luteq_upd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "luteq_tb",
    "instance": "dut.u_upd",
    "files": [
      "rtl/luteq_eq_columns.sv",
      "rtl/luteq_sram_128x64.sv",
      "rtl/luteq_reset_sync.sv",
      "rtl/luteq_eq_advance.sv",
      "rtl/luteq_eq_booth.sv",
      "rtl/luteq_eq_compress.sv",
      "rtl/luteq_eq_ffe.sv",
      "rtl/luteq_eq_lookup.sv",
      "rtl/luteq_eq_recode.sv",
      "rtl/luteq_eq_refresh.sv",
      "rtl/luteq_eq_registers.sv",
      "rtl/luteq_eq_slice.sv",
      "rtl/luteq_eq_slicer.sv",
      "rtl/luteq_eq_taps.sv",
      "rtl/luteq_eq.sv",
      "rtl/luteq_eq_wide.sv",
      "rtl/luteq_eq_tall.sv",
      "rtl/luteq_bus_master.sv",
      "rtl/luteq_config_engine.sv",
      "rtl/luteq_decision_pipe.sv",
      "rtl/luteq_framing.sv",
      "rtl/luteq_reset_control.sv",
      "rtl/luteq_window_pipe.sv",
      "rtl/luteq.sv",
      "model/luteq_model.sv",
      "tb/luteq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=bank_storm",
      "+test=table_access",
      "+test=tap_change",
      "+test=reset_traffic",
      "+test=config_stall",
      "+test=tap_codes",
      "+test=tap_offset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/luteq_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/luteq_upd_flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
