#!/usr/bin/env python3
"""Lane boundary check"""

import argparse
import os
import re
import subprocess
import sys

# Lane inputs that may depend on a lane output in the same cycle
ROUND_TRIPS = {
    "descriptor_exponent": "descriptor lookup",
    "descriptor_origin": "descriptor lookup",
    "descriptor_node_base": "descriptor lookup",
    "descriptor_prim_base": "descriptor lookup",
    "head_take": "queue pop",
}

STATE_CELLS = ["$dff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adff", "$aldff", "$dffsr", "$dlatch", "$mem",
               "$mem_v2", "$memwr", "$memwr_v2"]
MEMORY_MODELS = ["sim/macros/fakeregfile_32x46.v", "sim/macros/fakeregfile_64x64.v",
                 "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x64.v", "sim/macros/fakeram7_256x32.v",
                 "sim/cells/ICGx1_ASAP7_75t_L.v"]
TOP_MODULES = ("amla_bvh.sv", "amla_regs.sv", "amla_node_arbiter.sv", "amla_tag_claims.sv",
               "amla_event_collector.sv", "amla_reset_pipeline.sv")


def say(message):
    print(f"lane-boundary: {message}", flush=True)


def lane_ports(lane_source):
    with open(lane_source) as stream:
        text = stream.read()
    header = text[:text.index(");") + 2]
    ports = re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    inputs = [name for direction, name in ports if direction == "input" and name != "clk"]
    outputs = [name for direction, name in ports if direction == "output"]
    return header, inputs, outputs


def run_yosys(script, work):
    path = os.path.join(work, os.path.basename(script[0]))
    with open(path, "w") as stream:
        stream.write(script[1])
    log = path.replace(".ys", ".log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-s", path], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"lane-boundary: yosys failed, see {log}")


def read_list(path):
    with open(path) as stream:
        return sorted({line.strip().split("/", 1)[1].split(".")[-1] for line in stream if line.strip()})


def main():
    parser = argparse.ArgumentParser(description="Find lane ports that are not bounded by registers.")
    parser.add_argument("--files", required=True, help="RTL file list of the block")
    parser.add_argument("--work", required=True, help="folder for the scripts and logs")
    parser.add_argument("--lanes", type=int, default=2, help="LANES of the top (default 2)")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.files) as stream:
        files = [line.strip() for line in stream if line.strip() and not line.startswith("//")]
    lane_source = next(path for path in files if path.endswith("/amla_lane.sv"))
    header, inputs, outputs = lane_ports(lane_source)
    say(f"{lane_source}: {len(inputs)} inputs and {len(outputs)} outputs besides clk")

    # Trace the lane alone from its inputs to its outputs through logic only
    stop = ",".join(STATE_CELLS)
    lane_list = os.path.join(arguments.work, "lane_through.txt")
    lane_files = [path for path in files if not path.endswith(TOP_MODULES)]
    run_yosys(("lane_through.ys", f"""read_slang --top amla_lane {' '.join(MEMORY_MODELS + lane_files)}
hierarchy -top amla_lane
proc
flatten
opt_clean
select -set reach i:* %co*:-{stop}
tee -q -o {lane_list} select -list @reach o:* %i
"""), arguments.work)

    # Trace the top with blackbox lanes from lane outputs to lane inputs
    stub = os.path.join(arguments.work, "amla_lane_stub.sv")
    with open(stub, "w") as stream:
        stream.write("(* blackbox *)\n" + header + "\nendmodule\n")
    top_list = os.path.join(arguments.work, "top_round_trips.txt")
    top_files = [path for path in files if path.endswith(TOP_MODULES)]
    run_yosys(("top_round_trips.ys", f"""read_slang --top amla_bvh -G LANES={arguments.lanes} {stub} {' '.join(top_files)}
hierarchy -top amla_bvh
proc
flatten
opt_clean
select -set outs t:amla_lane %co1:+amla_lane[{','.join(outputs)}] w:* %i
select -set ins t:amla_lane %ci1:+amla_lane[{','.join(inputs)}] w:* %i
select -set reach @outs %co*:-{stop},amla_lane
tee -q -o {top_list} select -list @reach @ins %i
"""), arguments.work)

    # Judge both lists
    failures = 0
    for name in read_list(lane_list):
        say(f"lane output {name} is combinational from a lane input")
        failures += 1
    for name in read_list(top_list):
        if name in ROUND_TRIPS:
            say(f"lane input {name} returns in the same cycle ({ROUND_TRIPS[name]}, allowed)")
        else:
            say(f"lane input {name} returns in the same cycle, which is no allowed round trip")
            failures += 1
    say(f"{failures} ports off the boundary rule")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
