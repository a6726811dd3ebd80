{
  "top": "sce",
  "files": [
    "rtl/sce_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_filter.sv",
    "rtl/sce_window.sv",
    "rtl/sce_seq.sv",
    "rtl/sce_bitmap.sv",
    "rtl/sce_weights.sv",
    "rtl/sce_membrane.sv",
    "rtl/sce_spike_out.sv",
    "rtl/sce_ring.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sce_tb",
    "files": ["tb/sce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=small",
      "+test=limits",
      "+test=saturation",
      "+test=start_edges",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_timestep_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
