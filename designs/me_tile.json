{
  "top": "me_tile",
  "files": [
    "rtl/tile/me_tile_pkg.sv",
    "rtl/lib/me_clock_gate.sv",
    "rtl/tile/me_over_product.sv",
    "rtl/tile/me_over_component_sum.sv",
    "rtl/tile/me_over_alpha_sum.sv",
    "rtl/tile/me_tile_input.sv",
    "rtl/tile/me_tile_rank.sv",
    "rtl/tile/me_tile_crossbar.sv",
    "rtl/tile/me_tile_level1.sv",
    "rtl/tile/me_tile_level2.sv",
    "rtl/tile/me_tile_level3.sv",
    "rtl/tile/me_tile_output.sv",
    "rtl/tile/me_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "pix_clk", "period_ns": 0.842, "target_ns": 0.842}],
  "reset": null,
  "bench": {
    "top": "me_tile_tb",
    "files": ["model/me_model_pkg.sv", "tb/me_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=uniform", "+test=disabled_keys", "+test=priority_ties",
                 "+test=saturation", "+test=rounding", "+test=identities"]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/me_tile/config.tcl", "sdc": ["constraints/me_tile/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 10},
  "lineage": {"kind": "own", "documents": []}
}
