{
  "top": "dsv_top",
  "files": [
    "build/metal_eco/source/rtl/dsv_pkg.sv",
    "build/metal_eco/source/rtl/dsv_apb_bridge.sv",
    "build/metal_eco/source/rtl/dsv_bank_array.sv",
    "build/metal_eco/source/rtl/dsv_clock_gate.sv",
    "build/metal_eco/source/rtl/dsv_depth_convert.sv",
    "build/metal_eco/source/rtl/dsv_distributor.sv",
    "build/metal_eco/source/rtl/dsv_drain_control.sv",
    "build/metal_eco/source/rtl/dsv_fill_path.sv",
    "build/metal_eco/source/rtl/dsv_lookup.sv",
    "build/metal_eco/source/rtl/dsv_meta_cache.sv",
    "build/metal_eco/source/rtl/dsv_miss_queue.sv",
    "build/metal_eco/source/rtl/dsv_miss_table.sv",
    "build/metal_eco/source/rtl/dsv_read_scheduler.sv",
    "build/metal_eco/source/rtl/dsv_refill_arbiter.sv",
    "build/metal_eco/source/rtl/dsv_registers.sv",
    "build/metal_eco/source/rtl/dsv_request_buffer.sv",
    "build/metal_eco/source/rtl/dsv_request_input.sv",
    "build/metal_eco/source/rtl/dsv_reset_sync.sv",
    "build/metal_eco/source/rtl/dsv_return_merge.sv",
    "build/metal_eco/source/rtl/dsv_scan_mux.sv",
    "build/metal_eco/source/rtl/dsv_slice.sv",
    "build/metal_eco/source/rtl/dsv_slice_datapath.sv",
    "build/metal_eco/source/rtl/dsv_sram_128x64.sv",
    "build/metal_eco/source/rtl/dsv_sram_256x64.sv",
    "build/metal_eco/source/rtl/dsv_sync.sv",
    "build/metal_eco/source/rtl/dsv_tag_array.sv",
    "build/metal_eco/source/rtl/dsv_texel_select.sv",
    "build/metal_eco/source/rtl/dsv_tile_decoder.sv",
    "build/metal_eco/source/rtl/dsv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsv_top_tb",
    "files": [
      "build/metal_eco/source/tb/dsv_tb_pkg.sv",
      "build/metal_eco/source/tb/dsv_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=outstanding",
      "+test=backpressure",
      "+test=conflicts",
      "+test=invalidate",
      "+test=credits",
      "+test=core_reset,freeze",
      "+test=apb_reset",
      "+test=same_tile",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal_eco/source/model/dsv_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "dsv_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsv_top/config.mk",
    "sdc": [
      "constraints/dsv_top.func.sdc",
      "constraints/dsv_top.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
