{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_sram_64x256.sv",
    "rtl/csu_sram_256x128.sv",
    "rtl/csu_slice_input.sv",
    "rtl/csu_slice_compress.sv",
    "rtl/csu_slice_compact.sv",
    "rtl/csu_slice_builder.sv",
    "rtl/csu_slice_staging.sv",
    "rtl/csu_slice.sv",
    "rtl/csu_packer_aligner.sv",
    "rtl/csu_packer_burst.sv",
    "rtl/csu_packer_entry.sv",
    "rtl/csu_packer_fifo.sv",
    "rtl/csu_packer_grant.sv",
    "rtl/csu_packer_header.sv",
    "rtl/csu_packer_response.sv",
    "rtl/csu_packer_staging.sv",
    "rtl/csu_packer.sv",
    "rtl/csu_sched_pick.sv",
    "rtl/csu_sched.sv",
    "rtl/csu_stop_ctrl.sv",
    "rtl/csu_mask_cache.sv",
    "rtl/csu_fill_engine.sv",
    "rtl/csu_hub.sv",
    "rtl/csu_req_stage.sv",
    "rtl/csu_ring_node.sv",
    "rtl/csu_cfg_cross.sv",
    "rtl/csu_status_cross.sv",
    "rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "csu_tb",
    "files": [
      "tb/csu_tb_pkg.sv",
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=dense_one",
      "+test=backpressure",
      "+test=axi_errors",
      "+test=mask_cache",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=rst_both",
      "+test=ring_regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "rtl/models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "csu_slice"
    },
    {
      "name": "csu_packer"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/csu_top.func.sdc",
      "constraints/csu_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
