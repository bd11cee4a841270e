{
  "top": "wcb_top",
  "files": ["rtl/wcb_pkg.sv", "rtl/wcb_[!p]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wcb_tb",
    "files": ["tb/wcb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=flagged,strong", "+test=ordering", "+test=slices", "+test=registers", "+test=resets", "+test=steer", "+test=model_cases", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wcb_reference.sv",
  "macros": ["fakeregfile_64x64", "wcb_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["flow/sdc/wcb_top.func.sdc"]},
  "goal": {"figure": "bench_relaxed_writes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of a High-Performance Embedded Processor Based on the RISC-V Architecture"]}
}
