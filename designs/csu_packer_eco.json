{
  "top": "csu_packer",
  "files": [
    "build/eco/rtl/csu_pkg.sv",
    "build/eco/rtl/csu_clock_gate.sv",
    "build/eco/rtl/csu_sram_64x256.sv",
    "build/eco/rtl/csu_packer_aligner.sv",
    "build/eco/rtl/csu_packer_burst.sv",
    "build/eco/rtl/csu_packer_entry.sv",
    "build/eco/rtl/csu_packer_fifo.sv",
    "build/eco/rtl/csu_packer_grant.sv",
    "build/eco/rtl/csu_packer_header.sv",
    "build/eco/rtl/csu_packer_response.sv",
    "build/eco/rtl/csu_packer_staging.sv",
    "build/eco/rtl/csu_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csu_tb",
    "instance": "dut.u_packer",
    "files": [
      "build/eco/rtl/csu_sync.sv",
      "build/eco/rtl/csu_reset_sync.sv",
      "build/eco/rtl/csu_sram_256x128.sv",
      "build/eco/rtl/csu_sched_pick.sv",
      "build/eco/rtl/csu_sched.sv",
      "build/eco/rtl/csu_stop_ctrl.sv",
      "build/eco/rtl/csu_mask_cache.sv",
      "build/eco/rtl/csu_fill_engine.sv",
      "build/eco/rtl/csu_hub.sv",
      "build/eco/rtl/csu_req_stage.sv",
      "build/eco/rtl/csu_ring_node.sv",
      "build/eco/rtl/csu_cfg_cross.sv",
      "build/eco/rtl/csu_status_cross.sv",
      "build/eco/rtl/csu_slice_input.sv",
      "build/eco/rtl/csu_slice_compress.sv",
      "build/eco/rtl/csu_slice_compact.sv",
      "build/eco/rtl/csu_slice_builder.sv",
      "build/eco/rtl/csu_slice_staging.sv",
      "build/eco/rtl/csu_slice.sv",
      "build/eco/rtl/csu_top.sv",
      "build/eco/rtl/models/fakeram_256x128.sv",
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
        "build/eco/rtl/models/fakeram7_64x256.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/csu_packer.func.sdc",
      "constraints/csu_packer.shift.sdc"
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
