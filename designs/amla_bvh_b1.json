{
  "top": "amla_bvh",
  "files": [
    "build/b1/rtl/amla_sram_32x46.sv",
    "build/b1/rtl/amla_sram_64x64.sv",
    "build/b1/rtl/amla_sram_128x64.sv",
    "build/b1/rtl/amla_sram_256x32.sv",
    "build/b1/rtl/amla_sram_256x64.sv",
    "build/b1/rtl/amla_clock_gate.sv",
    "build/b1/rtl/amla_reset_pipeline.sv",
    "build/b1/rtl/amla_grid_converter.sv",
    "build/b1/rtl/amla_quantizer.sv",
    "build/b1/rtl/amla_record_store.sv",
    "build/b1/rtl/amla_sort_control.sv",
    "build/b1/rtl/amla_sort_stage.sv",
    "build/b1/rtl/amla_sort_stage_memory.sv",
    "build/b1/rtl/amla_sorter.sv",
    "build/b1/rtl/amla_builder_decision.sv",
    "build/b1/rtl/amla_builder_level.sv",
    "build/b1/rtl/amla_builder_lookahead.sv",
    "build/b1/rtl/amla_row_allocator.sv",
    "build/b1/rtl/amla_primitive_packer.sv",
    "build/b1/rtl/amla_job_queue.sv",
    "build/b1/rtl/amla_builder.sv",
    "build/b1/rtl/amla_child_planes.sv",
    "build/b1/rtl/amla_encoder.sv",
    "build/b1/rtl/amla_lane.sv",
    "build/b1/rtl/amla_node_arbiter.sv",
    "build/b1/rtl/amla_tag_claims.sv",
    "build/b1/rtl/amla_event_collector.sv",
    "build/b1/rtl/amla_regs.sv",
    "build/b1/rtl/amla_bvh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "amla_bvh_tb",
    "files": [
      "tb/amla_axi_master.sv",
      "tb/amla_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=keys",
      "+test=tags",
      "+test=special",
      "+test=nolast",
      "+test=strand",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amla_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amla_bvh.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
