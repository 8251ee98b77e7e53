{
  "top": "ec_port",
  "files": [
    "rtl/common/ec_pkg.sv",
    "rtl/common/ec_clock_gate.sv",
    "rtl/common/ec_reset_sync.sv",
    "rtl/common/ec_sram_256x128.sv",
    "rtl/common/ec_sync.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "rx_clk", "period_ns": 4.8828125, "target_ns": 4.8828125}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "soldotna_ec_tb",
    "instance": "dut.u_port0",
    "files": ["rtl/top/*.sv", "build/src/tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/vectors_*.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=references",
      "+test=config",
      "+test=idle",
      "+test=converge",
      "+test=apb",
      "+test=drops",
      "+test=wrap",
      "+test=ready",
      "+test=ages"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ec_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/ec_port/setup.tcl", "sdc": ["constraints/ec_port_func.sdc"]},
  "goal": {"figure": "bench_tone_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
