{
  "top": "kmb_top",
  "files": [
    "rtl/common/kmb_pkg.sv",
    "rtl/common/kmb_clock_gate.sv",
    "rtl/common/kmb_reset_sync.sv",
    "rtl/common/kmb_sram_256x128.sv",
    "rtl/common/kmb_sram_256x64.sv",
    "rtl/common/kmb_sync.sv",
    "rtl/slice/kmb_clear_engine.sv",
    "rtl/slice/kmb_insert_brick.sv",
    "rtl/slice/kmb_insert_hash.sv",
    "rtl/slice/kmb_insert_queue.sv",
    "rtl/slice/kmb_insert_table.sv",
    "rtl/slice/kmb_insert_unit.sv",
    "rtl/slice/kmb_number_queue.sv",
    "rtl/slice/kmb_request_server.sv",
    "rtl/slice/kmb_row_assembly.sv",
    "rtl/slice/kmb_row_cache.sv",
    "rtl/slice/kmb_slice.sv",
    "rtl/slice/kmb_slice_memory_mux.sv",
    "rtl/slice/kmb_walk_assembly.sv",
    "rtl/slice/kmb_walk_enumerator.sv",
    "rtl/slice/kmb_walk_issue.sv",
    "rtl/slice/kmb_walk_miss.sv",
    "rtl/slice/kmb_walk_unit.sv",
    "rtl/top/kmb_crossbar.sv",
    "rtl/top/kmb_distributor.sv",
    "rtl/top/kmb_intake.sv",
    "rtl/top/kmb_link.sv",
    "rtl/top/kmb_register_file.sv",
    "rtl/top/kmb_register_port.sv",
    "rtl/top/kmb_sequencer.sv",
    "rtl/top/kmb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kmb_tb",
    "files": [
      "tb/kmb_tb_pkg.sv",
      "tb/kmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=strides",
      "+test=drops",
      "+test=index_full",
      "+test=collide",
      "+test=cache",
      "+test=edges",
      "+test=remote",
      "+test=displace",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kmb_model.py",
  "macros": [
    "kmb_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kmb_top.cfg.tcl",
    "sdc": [
      "constraints/kmb_top.func.sdc",
      "constraints/kmb_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
