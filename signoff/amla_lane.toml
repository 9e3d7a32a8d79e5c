# Amla-BVH sign-off configuration, lane of the dual-lane derivative
include = ["signoff/amla_lane.limits.toml"]
design = "designs/amla_lane.json"
patience = 3

# Layout
[files]
synth = "build/lane/synth/amla_lane.v"
def = "build/lane/flow/final.def"
gds = "build/lane/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amla_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_lane.sdc"]

# Port budgets in functional mode
# The lane's limits leave them to this file. Each counts from the mean clock
# arrival at the lane's registers and is the top's part of the path, as the
# plan derives it (section Lane port budgets). The least of them stands for
# every port, and each group is held to its own.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Triangle beats from the top's port registers
[[timing.port]]
name = ["tri_valid", "tri_last", "tri_tag*", "tri_id*", "tri_data*"]
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Ready and room to the top's ready register
[[timing.port]]
name = ["tri_ready", "tri_room*"]
modes = ["func"]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Claim of a first triangle
[[timing.port]]
name = ["claim_busy"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Armed bit of a first triangle
[[timing.port]]
name = ["descriptor_armed"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Descriptors of the chunks that will start
[[timing.port]]
name = ["descriptor_exponent*", "descriptor_origin*", "descriptor_node_base*", "descriptor_prim_base*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Start of a chunk, which drops its descriptor in the top
[[timing.port]]
name = ["chunk_started"]
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Output queue pop, out
[[timing.port]]
name = ["head_valid"]
modes = ["func"]
output_ns = [0.0, 0.544]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Output queue pop, back in
[[timing.port]]
name = ["head_take"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Output queue head
[[timing.port]]
name = ["head_address*", "head_data*", "head_build_last", "head_count*"]
modes = ["func"]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Build events from the arbiter
[[timing.port]]
name = ["port_done", "port_done_count*"]
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Build events to the event collector
[[timing.port]]
name = ["done_*", "error_*", "stale_busy"]
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Resets
[[timing.port]]
name = ["reset", "axi_clear"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan ports, the block's own budget and the top's wire to its west pins
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after the first placement, from the lane's own scan ports, whose outputs the RTL ties low"

# Hand-off views, rebuilt by make lane-views
[[rebuilt]]
committed = "handoff/lane/amla_lane.lef"
built = "build/lane/views/amla_lane.lef"

[[rebuilt]]
committed = "handoff/lane/amla_lane_*.lib"
built = "build/lane/views/amla_lane_*.lib"

# Memories
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# Lane testbench
# The lane alone, with the top's port register, claims, ready admission and
# node arbiter around it. Its runs leave gaps between beats, hold the node
# port off, share it with the other lane and drop chunks, which the locked
# bench never does at the lane's ports. The last run holds the builder while
# the sorter side writes the next chunk, which the record store's copy of
# the last read and the early release's wait for a step must both survive.
[[extra_bench]]
top = "amla_lane_tb"
files = ["tests/lane/amla_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=mixed +gap=30 +seed=1",
    "+case=keys +gap=20 +hold=30 +share=40 +drop=20 +seed=2",
    "+case=swapped +gap=50 +hold=10 +share=20 +drop=30 +seed=3",
    "+case=tags +gap=60 +hold=50 +drop=60 +seed=4",
    "+case=tails +gap=30 +hold=90 +seed=5",
    "+case=swapped +gap=10 +hold=80 +share=50 +seed=180",
]
