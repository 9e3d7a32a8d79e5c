rtl/amla_sram_32x46.sv
rtl/amla_sram_64x64.sv
rtl/amla_sram_128x64.sv
rtl/amla_sram_256x32.sv
rtl/amla_sram_256x64.sv
rtl/amla_clock_gate.sv
rtl/amla_reset_pipeline.sv
rtl/amla_grid_converter.sv
rtl/amla_quantizer.sv
rtl/amla_record_store.sv
rtl/amla_sort_control.sv
rtl/amla_sort_stage.sv
rtl/amla_sort_stage_memory.sv
rtl/amla_sorter.sv
rtl/amla_builder_decision.sv
rtl/amla_builder_level.sv
rtl/amla_builder_lookahead.sv
rtl/amla_row_allocator.sv
rtl/amla_primitive_packer.sv
rtl/amla_job_queue.sv
rtl/amla_builder.sv
rtl/amla_child_planes.sv
rtl/amla_encoder.sv
rtl/amla_lane.sv
rtl/amla_node_arbiter.sv
rtl/amla_tag_claims.sv
rtl/amla_event_collector.sv
rtl/amla_regs.sv
rtl/amla_bvh.sv
