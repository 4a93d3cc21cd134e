{
  "top": "aec_port",
  "files": ["build/eco/quarter_reset/rtl/aec_pkg.sv", "build/eco/quarter_reset/rtl/cells/*.sv", "build/eco/quarter_reset/rtl/port/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": null,
  "bench": {
    "top": "aec_tb",
    "files": ["build/eco/quarter_reset/rtl/top/*.sv", "build/eco/quarter_reset/model/aec_model_pkg.sv", "build/eco/quarter_reset/tb/aec_tb.sv"],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_soft_quarter", "+test=reset_axi", "+test=far",
                 "+test=save", "+test=parity +store_fault_word=5", "+test=parity +store_fault_word=0",
                 "+test=first", "+test=regs", "+test=reset_read", "+test=clamp_idle"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/quarter_reset/model/aec_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/aec_port.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
