{
  "top": "sge",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_ram_64x256.sv",
    "rtl/sge_ram_256x128.sv",
    "rtl/sge_ram_256x64.sv",
    "rtl/sge_regfile_128x64.sv",
    "rtl/sge_request.sv",
    "rtl/sge_search.sv",
    "rtl/sge_vectors.sv",
    "rtl/sge_find_first.sv",
    "rtl/sge_dispatch.sv",
    "rtl/sge_engine.sv",
    "rtl/sge_reorder.sv",
    "rtl/sge_handshake.sv",
    "rtl/sge_ahb.sv",
    "rtl/sge_config.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "sge_tb",
    "files": ["tb/sge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=throughput",
      "+test=latency",
      "+test=virus",
      "+test=backpressure",
      "+test=ahb",
      "+test=collision",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=dispatch",
      "+test=clock_ratio"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sge_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sge_func.sdc"]},
  "goal": {"figure": "lookup_interval_engines", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
