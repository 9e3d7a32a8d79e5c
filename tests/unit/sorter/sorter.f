rtl/amla_sram_32x46.sv
rtl/amla_sram_64x64.sv
rtl/amla_sram_128x64.sv
sim/macros/fakeregfile_32x46.v
sim/macros/fakeregfile_64x64.v
sim/macros/fakeregfile_128x64.v
rtl/amla_sort_control.sv
rtl/amla_sort_stage.sv
rtl/amla_sort_stage_memory.sv
rtl/amla_sorter.sv
tests/unit/sorter/amla_sorter_tb.sv
