{
  "top": "associator",
  "files": [
    "rtl/associator_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/window_builder.sv",
    "rtl/dispatcher.sv",
    "rtl/prefix_adder.sv",
    "rtl/pair_evaluator.sv",
    "rtl/pair_matrix.sv",
    "rtl/hit_loader.sv",
    "rtl/ghost_resolver.sv",
    "rtl/point_sorter.sv",
    "rtl/point_buffer.sv",
    "rtl/pair_engine.sv",
    "rtl/point_merger.sv",
    "rtl/config_sync.sv",
    "rtl/config_ring.sv",
    "rtl/associator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "associator_tb",
    "files": ["tb/associator_tb_pkg.sv", "tb/associator_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_stimulus.hex", "tests/cases/model_points.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=6",
      "+test=errors",
      "+test=backpressure +seed=8",
      "+test=ghosts +seed=9",
      "+test=ring +seed=10",
      "+test=model",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/associator.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "pair_engine"],
  "platform": "sky130hd",
  "flow": {"config": "flow/associator/config.mk", "sdc": ["constraints/associator.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
