rtl/amla_builder_decision.sv
rtl/amla_builder_level.sv
rtl/amla_builder_lookahead.sv
rtl/amla_row_allocator.sv
rtl/amla_primitive_packer.sv
rtl/amla_job_queue.sv
rtl/amla_builder.sv
rtl/amla_child_planes.sv
rtl/amla_encoder.sv
rtl/amla_sram_128x64.sv
rtl/amla_clock_gate.sv
sim/macros/fakeregfile_128x64.v
sim/cells/ICGx1_ASAP7_75t_L.v
tests/unit/builder/builder_tb.sv
