{
  "top": "cassiopeia_me",
  "files": [
    "build/eco2_source/rtl/tile/me_tile_pkg.sv",
    "build/eco2_source/rtl/top/me_top_pkg.sv",
    "build/eco2_source/rtl/lib/me_clock_gate.sv",
    "build/eco2_source/rtl/tile/me_over_product.sv",
    "build/eco2_source/rtl/tile/me_over_component_sum.sv",
    "build/eco2_source/rtl/tile/me_over_alpha_sum.sv",
    "build/eco2_source/rtl/tile/me_tile_input.sv",
    "build/eco2_source/rtl/tile/me_tile_rank.sv",
    "build/eco2_source/rtl/tile/me_tile_crossbar.sv",
    "build/eco2_source/rtl/tile/me_tile_level1.sv",
    "build/eco2_source/rtl/tile/me_tile_level2.sv",
    "build/eco2_source/rtl/tile/me_tile_level3.sv",
    "build/eco2_source/rtl/tile/me_tile_output.sv",
    "build/eco2_source/rtl/tile/me_tile.sv",
    "build/eco2_source/rtl/top/me_apb_regs.sv",
    "build/eco2_source/rtl/top/me_bg_delay.sv",
    "build/eco2_source/rtl/top/me_blank.sv",
    "build/eco2_source/rtl/top/me_chroma_filter.sv",
    "build/eco2_source/rtl/top/me_config_apb.sv",
    "build/eco2_source/rtl/top/me_config_pixel.sv",
    "build/eco2_source/rtl/top/me_control.sv",
    "build/eco2_source/rtl/top/me_decimator.sv",
    "build/eco2_source/rtl/top/me_feeder.sv",
    "build/eco2_source/rtl/top/me_key_delay.sv",
    "build/eco2_source/rtl/top/me_north_input.sv",
    "build/eco2_source/rtl/top/me_pass_through.sv",
    "build/eco2_source/rtl/top/me_row_output.sv",
    "build/eco2_source/rtl/top/me_sram_256x256.sv",
    "build/eco2_source/rtl/top/me_upsampler.sv",
    "build/eco2_source/rtl/lib/me_sync2.sv",
    "build/eco2_source/rtl/top/cassiopeia_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cassiopeia_me_tb",
    "files": [
      "build/eco2_source/model/me_model_pkg.sv",
      "build/eco2_source/model/me_top_model.sv",
      "build/eco2_source/tb/cassiopeia_me_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delay",
      "+test=key_edges",
      "+test=apb_reset",
      "+test=pixel_reset",
      "+test=handshake",
      "+test=both_resets",
      "+test=row_changes",
      "+test=chroma_detail",
      "+test=pass_through",
      "+test=registers",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2_source/model/me_top_model.sv",
  "macros": [
    "fakeram7_256x256",
    "me_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco2/config.tcl",
    "sdc": [
      "constraints/cassiopeia_me/func.sdc",
      "constraints/cassiopeia_me_eco2/reset_gate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock_per_row",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
