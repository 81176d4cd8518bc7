{
  "top": "echo_canceller",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/twiddle_table.sv",
    "rtl/row_permutation.sv",
    "rtl/bank_address.sv",
    "rtl/transform_engine.sv",
    "rtl/coefficient_updater.sv",
    "rtl/canceller.sv",
    "rtl/boundary_tracker.sv",
    "rtl/control_port.sv",
    "rtl/echo_canceller.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "ctl_clk", "period_ns": 1.953125, "target_ns": 1.953125}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "echo_canceller_tb",
    "files": ["tb/echo_canceller_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edge0", "+test=lost", "+test=corereset", "+test=refstress",
                 "+test=axi", "+test=timeout", "+test=w8", "+test=resetaccess", "+test=stall", "+test=stalledge",
                 "+test=stalltag"]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_transform_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
