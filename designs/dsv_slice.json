{
  "top": "dsv_slice",
  "files": [
    "rtl/dsv_pkg.sv",
    "rtl/dsv_bank_array.sv",
    "rtl/dsv_clock_gate.sv",
    "rtl/dsv_depth_convert.sv",
    "rtl/dsv_fill_path.sv",
    "rtl/dsv_lookup.sv",
    "rtl/dsv_miss_queue.sv",
    "rtl/dsv_miss_table.sv",
    "rtl/dsv_read_scheduler.sv",
    "rtl/dsv_request_buffer.sv",
    "rtl/dsv_slice.sv",
    "rtl/dsv_slice_datapath.sv",
    "rtl/dsv_sram_128x64.sv",
    "rtl/dsv_tag_array.sv",
    "rtl/dsv_texel_select.sv",
    "rtl/dsv_tile_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsv_top_tb",
    "files": [
      "rtl/dsv_apb_bridge.sv",
      "rtl/dsv_distributor.sv",
      "rtl/dsv_drain_control.sv",
      "rtl/dsv_meta_cache.sv",
      "rtl/dsv_refill_arbiter.sv",
      "rtl/dsv_registers.sv",
      "rtl/dsv_request_input.sv",
      "rtl/dsv_reset_sync.sv",
      "rtl/dsv_return_merge.sv",
      "rtl/dsv_scan_mux.sv",
      "rtl/dsv_sram_256x64.sv",
      "rtl/dsv_sync.sv",
      "rtl/dsv_top.sv",
      "tb/dsv_tb_pkg.sv",
      "tb/dsv_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=outstanding",
      "+test=backpressure",
      "+test=conflicts",
      "+test=invalidate",
      "+test=credits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=same_tile",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsv_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsv_slice/config.mk",
    "sdc": [
      "constraints/dsv_slice.func.sdc",
      "constraints/dsv_slice.scan.sdc"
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
