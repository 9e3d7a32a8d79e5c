{
  "top": "amla_lane",
  "files": [
    "build/dual/rtl/amla_sram_32x46.sv",
    "build/dual/rtl/amla_sram_64x64.sv",
    "build/dual/rtl/amla_sram_128x64.sv",
    "build/dual/rtl/amla_sram_256x32.sv",
    "build/dual/rtl/amla_sram_256x64.sv",
    "build/dual/rtl/amla_clock_gate.sv",
    "build/dual/rtl/amla_grid_converter.sv",
    "build/dual/rtl/amla_quantizer.sv",
    "build/dual/rtl/amla_record_store.sv",
    "build/dual/rtl/amla_sort_control.sv",
    "build/dual/rtl/amla_sort_stage.sv",
    "build/dual/rtl/amla_sort_stage_memory.sv",
    "build/dual/rtl/amla_sorter.sv",
    "build/dual/rtl/amla_builder_decision.sv",
    "build/dual/rtl/amla_builder_level.sv",
    "build/dual/rtl/amla_builder_lookahead.sv",
    "build/dual/rtl/amla_row_allocator.sv",
    "build/dual/rtl/amla_primitive_packer.sv",
    "build/dual/rtl/amla_job_queue.sv",
    "build/dual/rtl/amla_builder.sv",
    "build/dual/rtl/amla_child_planes.sv",
    "build/dual/rtl/amla_encoder.sv",
    "build/dual/rtl/amla_sorted_queue.sv",
    "build/dual/rtl/amla_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "amla_bvh_tb",
    "files": [
      "build/dual/rtl/amla_reset_pipeline.sv",
      "build/dual/rtl/amla_node_arbiter.sv",
      "build/dual/rtl/amla_tag_claims.sv",
      "build/dual/rtl/amla_event_collector.sv",
      "build/dual/rtl/amla_regs.sv",
      "build/dual/rtl/amla_bvh.sv",
      "tb/amla_axi_master.sv",
      "tb/amla_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane",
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
      "+test=regs",
      "+test=keys +cases=tests/cases/swapped.hex"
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
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/amla_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
