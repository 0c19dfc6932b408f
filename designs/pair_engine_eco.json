{
  "top": "pair_engine",
  "files": [
    "build/eco/source/rtl/associator_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/prefix_adder.sv",
    "build/eco/source/rtl/pair_evaluator.sv",
    "build/eco/source/rtl/pair_matrix.sv",
    "build/eco/source/rtl/hit_loader.sv",
    "build/eco/source/rtl/ghost_resolver.sv",
    "build/eco/source/rtl/point_sorter.sv",
    "build/eco/source/rtl/point_buffer.sv",
    "build/eco/source/rtl/pair_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "associator_tb",
    "instance": "dut.u_engine0",
    "files": [
      "build/eco/source/rtl/bit_sync.sv",
      "build/eco/source/rtl/reset_sync.sv",
      "build/eco/source/rtl/sram_bank.sv",
      "build/eco/source/rtl/window_builder.sv",
      "build/eco/source/rtl/dispatcher.sv",
      "build/eco/source/rtl/point_merger.sv",
      "build/eco/source/rtl/config_sync.sv",
      "build/eco/source/rtl/config_ring.sv",
      "build/eco/source/rtl/associator.sv",
      "build/eco/source/tb/associator_tb_pkg.sv",
      "build/eco/source/tb/associator_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/source/tests/cases/model_stimulus.hex", "build/eco/source/tests/cases/model_points.hex"],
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
  "model": "build/eco/source/model/associator.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/pair_engine/config.mk", "sdc": ["constraints/pair_engine.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
