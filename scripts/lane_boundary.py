#!/usr/bin/env python3
"""Lane boundary check"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# Lane inputs that may depend on a lane output in the same cycle
ROUND_TRIPS = {
    "head_take": "queue pop",
}

BOX_HEADER = """library (amla_lane_box) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
"""

BOX_CHECK = """      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
"""

BOX_LAUNCH = """      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
"""


def say(message):
    print(f"lane-boundary: {message}", flush=True)


def run(command, log):
    say(f"running {' '.join(command[:2])}, log in {log}")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"lane-boundary: {command[0]} failed with exit code {result.returncode}, see {log}")


def netlist_ports(netlist):
    """Direction and width of every port of the netlist's first module."""
    ports = []
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((name, direction, int(high) if high else None, int(low) if low else None))
            elif ports and re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+\\?\S+\s*\()", line):
                break
    return ports


def write_box(ports, path):
    """Liberty cell of the lane: inputs checked against clk, outputs launched by it."""
    widths = sorted({abs(high - low) + 1 for _, _, high, low in ports if high is not None})
    lines = [BOX_HEADER]
    for width in widths:
        lines.append(f"  type (bus_{width}) {{\n    base_type : array;\n    data_type : bit;\n"
                     f"    bit_width : {width};\n    bit_from : {width - 1};\n    bit_to : 0;\n"
                     f"    downto : true;\n  }}\n")
    lines.append("  cell (amla_lane) {\n    dont_use : true;\n")
    for name, direction, high, low in ports:
        if high is None:
            lines.append(f"    pin ({name}) {{\n      direction : {direction};\n")
        else:
            lines.append(f"    bus ({name}) {{\n      bus_type : bus_{abs(high - low) + 1};\n"
                         f"      direction : {direction};\n")
        if name == "clk":
            lines.append("      clock : true;\n      capacitance : 1;\n")
        elif direction == "input":
            lines.append("      capacitance : 1;\n" + BOX_CHECK)
        else:
            lines.append(BOX_LAUNCH)
        lines.append("    }\n")
    lines.append("  }\n}\n")
    with open(path, "w") as stream:
        stream.write("".join(lines))


def port_name(pin):
    """Port of a pin or port name, without instance and bit."""
    return re.sub(r"\[\d+\]$", "", pin.split("/")[-1])


def instance_name(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_paths(path):
    """Start, first lane output passed and end of each path in a timer report."""
    with open(path) as stream:
        text = stream.read()
    start = text.find('{"checks"')
    if start < 0:
        return []
    paths = []
    for check in json.loads(text[start:]).get("checks", []):
        pins = [point["pin"] for point in check.get("source_path", [])]
        paths.append((check["startpoint"], pins, check["endpoint"]))
    return paths


def cells(path):
    """Cells between the start and the end of the slowest path in a report."""
    paths = read_paths(path)
    if not paths:
        return "-"
    start, pins, end = paths[0]
    bounds = {instance_name(start), instance_name(end), ""}
    return str(len({instance_name(pin) for pin in pins} - bounds))


def main():
    parser = argparse.ArgumentParser(description="Find lane ports that are not bounded by registers.")
    parser.add_argument("--files", required=True, help="RTL file list of the block")
    parser.add_argument("--work", required=True, help="folder for the netlists, reports and logs")
    parser.add_argument("--lanes", type=int, default=2, help="LANES of the top (default 2)")
    parser.add_argument("--synthesize", required=True, help="synthesis command with black boxes")
    parser.add_argument("--timer", required=True, help="timer that runs scripts/lane_boundary.tcl")
    parser.add_argument("--threads", type=int, default=4, help="synthesis threads (default 4)")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and memory libraries")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    synthesize = shlex.split(arguments.synthesize)
    threads = str(arguments.threads)

    # Synthesize the lane alone, and the top with both lanes as boxes
    say(f"synthesizing amla_lane from {arguments.files}")
    run(synthesize + ["amla_lane", arguments.files, f"{work}/lane", threads, "", ""] + arguments.liberty,
        f"{work}/lane.log")
    say(f"synthesizing amla_bvh at LANES={arguments.lanes} with amla_lane as a box")
    run(synthesize + ["amla_bvh", arguments.files, f"{work}/top", threads, f"LANES={arguments.lanes}",
                      "amla_lane"] + arguments.liberty, f"{work}/top.log")

    # Model the lane as a box that registers every port
    lane_netlist = f"{work}/lane/amla_lane.v"
    ports = netlist_ports(lane_netlist)
    inputs = [name for name, direction, _, _ in ports if direction == "input" and name != "clk"]
    outputs = [name for name, direction, _, _ in ports if direction == "output"]
    say(f"amla_lane has {len(inputs)} inputs and {len(outputs)} outputs besides clk")
    box = f"{work}/amla_lane_box.lib"
    write_box(ports, box)

    # Trace the paths in the timer
    for report in os.listdir(work):
        if report.endswith(".json"):
            os.remove(f"{work}/{report}")
    for step, report in (("lane", f"lane_output_{outputs[-1]}.json"), ("top", "node_ready.json")):
        environment = dict(os.environ, BOUNDARY_STEP=step, BOUNDARY_LIBERTY=" ".join(arguments.liberty),
                           BOUNDARY_BOX=box, BOUNDARY_WORK=work, BOUNDARY_LANE=lane_netlist,
                           BOUNDARY_TOP=f"{work}/top/amla_bvh.v")
        log = f"{work}/timer_{step}.log"
        say(f"tracing the {step} in the timer, log in {log}")
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(arguments.timer) + ["-exit", "scripts/lane_boundary.tcl"],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment)
        with open(log) as stream:
            for line in stream:
                if line.startswith("lane-boundary:"):
                    print(line.rstrip(), flush=True)
        if result.returncode != 0 or not os.path.exists(f"{work}/{report}"):
            sys.exit(f"lane-boundary: the timer failed with exit code {result.returncode}, see {log}")

    # Judge the lane alone
    failures = set()
    through = {}
    for name in inputs:
        for _, _, end in read_paths(f"{work}/lane_through_{name}.json"):
            through.setdefault(port_name(end), set()).add(name)
    for name in sorted(through):
        say(f"lane output {name} is combinational from lane input {', '.join(sorted(through[name]))}")
        failures.add(name)

    # Judge the paths from lane outputs back into a lane
    returns = {}
    for name in outputs:
        for _, _, end in read_paths(f"{work}/top_return_{name}.json"):
            returns.setdefault(port_name(end), set()).add(name)
    for name in sorted(returns):
        launches = ", ".join(sorted(returns[name]))
        if name in ROUND_TRIPS:
            say(f"lane input {name} returns in the same cycle from {launches} ({ROUND_TRIPS[name]}, allowed)")
        else:
            say(f"lane input {name} returns in the same cycle from {launches}, which is no allowed round trip")
            failures.add(name)

    # Judge node_ready
    for name in sorted({port_name(end) for _, _, end in read_paths(f"{work}/node_ready.json")}):
        say(f"node_ready reaches lane input {name} in the same cycle")
        failures.add(name)

    # Count the cells on each port's slowest path in the lane and in the top
    say("cells on the slowest path of each port, in the lane and in the top:")
    for name in inputs:
        say(f"  in   {name:22} lane {cells(f'{work}/lane_input_{name}.json'):>3}"
            f"   top {cells(f'{work}/top_input_{name}.json'):>3}")
    for name in outputs:
        say(f"  out  {name:22} lane {cells(f'{work}/lane_output_{name}.json'):>3}"
            f"   top {cells(f'{work}/top_output_{name}.json'):>3}")

    say(f"{len(failures)} ports off the boundary rule")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
