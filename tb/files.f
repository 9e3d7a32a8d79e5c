-f rtl/files.f
sim/macros/fakeregfile_32x46.v
sim/macros/fakeregfile_64x64.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_256x32.v
sim/cells/ICGx1_ASAP7_75t_L.v
tb/amla_axi_master.sv
tb/amla_bvh_tb.sv
