{
  "top": "soldotna_ec",
  "files": [
    "rtl/common/ec_pkg.sv",
    "rtl/common/ec_clock_gate.sv",
    "rtl/common/ec_reset_sync.sv",
    "rtl/common/ec_sram_256x128.sv",
    "rtl/common/ec_sync.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "rx_clk0", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "rx_clk1", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "rx_clk2", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "rx_clk3", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "soldotna_ec_tb",
    "files": ["build/src/tb/*.sv"],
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
  "macros": ["fakeram_256x128", "ec_port"],
  "platform": "asap7",
  "flow": {"config": "flow/soldotna_ec/setup.tcl", "sdc": ["constraints/soldotna_ec_func.sdc"]},
  "goal": {"figure": "bench_tone_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
