{
  "top": "pekan_dcb",
  "files": [
    "rtl/dcb_pkg.sv",
    "rtl/common/dcb_clock_gate.sv",
    "rtl/common/dcb_ring_port.sv",
    "rtl/common/dcb_skid_buffer.sv",
    "rtl/common/dcb_sram_1024x64.sv",
    "rtl/common/dcb_sync.sv",
    "rtl/layer/dcb_blend.sv",
    "rtl/layer/dcb_chain_station.sv",
    "rtl/layer/dcb_edge_walker.sv",
    "rtl/layer/dcb_layer.sv",
    "rtl/layer/dcb_layer_ring_node.sv",
    "rtl/layer/dcb_line_banks.sv",
    "rtl/layer/dcb_line_reader.sv",
    "rtl/layer/dcb_merge.sv",
    "rtl/layer/dcb_setup_station.sv",
    "rtl/layer/dcb_video_stations.sv",
    "rtl/layer/dcb_video_writer.sv",
    "rtl/top/dcb_chain_source.sv",
    "rtl/top/dcb_east_node.sv",
    "rtl/top/dcb_multiply_add.sv",
    "rtl/top/dcb_reset_control.sv",
    "rtl/top/dcb_resolve.sv",
    "rtl/top/dcb_setup_engine.sv",
    "rtl/top/dcb_status_sticky.sv",
    "rtl/top/dcb_west_node.sv",
    "rtl/top/pekan_dcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pekan_dcb_tb",
    "files": [
      "tb/tb_case_pkg.sv",
      "tb/tb_layer_engine.sv",
      "tb/tb_pixel_checker.sv",
      "tb/tb_raster_source.sv",
      "tb/tb_ring_host.sv",
      "tb/pekan_dcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.667 +ring_ratio=6",
      "+test=reset_clk +period_ns=6.667 +ring_ratio=6",
      "+test=reset_ring +period_ns=6.667 +ring_ratio=6",
      "+test=commit +period_ns=6.667 +ring_ratio=6",
      "+test=fields +period_ns=6.667 +ring_ratio=6",
      "+test=lines +period_ns=6.667 +ring_ratio=6",
      "+test=matte +period_ns=6.667 +ring_ratio=6",
      "+test=reset_test +period_ns=6.667 +ring_ratio=6",
      "+test=equal_depth +period_ns=6.667 +ring_ratio=6",
      "+test=pauses +period_ns=6.667 +ring_ratio=6",
      "+test=raster1080p60 +period_ns=6.667 +ring_ratio=6",
      "+test=min_line +period_ns=6.667 +ring_ratio=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcb_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "dcb_layer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/pekan_dcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
