#!/usr/bin/env python3
"""Trials behind the derivative's former bubbles miss, kept as the record of that decision: they run at commit
2ae8ef5 (make dual-bubbles-trials there), on the derivative's RTL before its sorted-entry queue.

Trials behind the derivative's bubbles miss: deeper job queues, deeper output queues of the lane, an arbiter
that favours a lane near its hold, and the synthesized area of the job queue at two depths.

Each trial copies the derivative's RTL into the build folder, makes one change there and runs the own bench's
bubbles and bubbles_records runs on the copy. The trials change no committed source; the arbiter trial reads the lanes' job
queues through the testbench's hierarchy and runs in the simulator only.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOTAL = re.compile(r"BENCH (PASS|FAIL)(?: edge \d+: (\d+) bubbles \((\d+) cycles\))?")
CELL_AREA = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", re.S)
INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_[LRS]L?)\s+\S+\s*\(")
RUNS = ["bubbles", "bubbles_records"]

# Job queue depth of the builder, as written in the derivative's RTL
JOB_DEPTH = "parameter int JOB_DEPTH = 6"

# Output queue depth of the lane, as written in the derivative's RTL
QUEUE_DEPTH = "parameter int QUEUE_DEPTH = 2"

# Round robin of the node arbiter, as written in the derivative's RTL
ROUND_ROBIN = "assign grant = head_valid[LANES-1] && (!head_valid[0] || !previous);"
URGENT = """logic urgent [2];
        assign urgent[0] = amla_dual_tb.dut.g_lane[0].u_lane.u_builder.u_jobs.free_count <= 4'd{limit};
        assign urgent[1] = amla_dual_tb.dut.g_lane[1].u_lane.u_builder.u_jobs.free_count <= 4'd{limit};
        assign grant = head_valid[LANES-1]
                       && (!head_valid[0] || (urgent[1] && !urgent[0]) || (!previous && !(urgent[0] && !urgent[1])));"""


def replace_once(path, old, new):
    with open(path) as stream:
        text = stream.read()
    if text.count(old) != 1:
        sys.exit(f"trials: {os.path.basename(path)} holds {text.count(old)} copies of '{old}', not one")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))


def copy_rtl(files, folder):
    """Copy every source of the file list into folder and write a list of absolute paths there."""
    base = os.path.dirname(os.path.abspath(files))
    listed = []
    with open(files) as stream:
        for line in stream:
            entry = line.split("//")[0].split("#")[0].strip()
            if entry:
                listed.append(entry)
    if not listed:
        sys.exit(f"trials: {files} lists no file")
    while not os.path.isfile(os.path.join(base, listed[0])):
        if base == os.path.dirname(base):
            sys.exit(f"trials: cannot find {listed[0]} above {files}")
        base = os.path.dirname(base)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    copies = []
    for entry in listed:
        source = entry if os.path.isabs(entry) else os.path.join(base, entry)
        target = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, target)
        copies.append(target)
    with open(os.path.join(folder, "files.f"), "w") as stream:
        stream.write("\n".join(copies) + "\n")
    return os.path.join(folder, "files.f")


def bubbles(files, build, name, change):
    folder = os.path.join(build, name)
    copied = copy_rtl(files, os.path.join(folder, "rtl"))
    if change:
        change(os.path.join(folder, "rtl"))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "dual", "run.py"), "--files", copied,
                             "--build", os.path.join(folder, "bench"), *RUNS],
                            cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "bench.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    row = [name]
    for run in RUNS:
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(f"dual: {run}: BENCH")]
        figures = TOTAL.search(verdicts[-1]) if verdicts else None
        if not figures or (figures.group(1) == "FAIL" and figures.group(2) is None):
            sys.exit(f"trials: {name}: no verdict with a bubble count for {run} in {folder}/bench.log")
        row += ["0", "0"] if figures.group(1) == "PASS" else [figures.group(2), figures.group(3)]
    print(f"trials: {name}: {' '.join(row[1:])}", flush=True)
    return row


def job_depth(depth):
    return lambda folder: replace_once(os.path.join(folder, "amla_builder.sv"), JOB_DEPTH,
                                       f"parameter int JOB_DEPTH = {depth}")


def queue_depth(depth):
    return lambda folder: replace_once(os.path.join(folder, "amla_lane.sv"), QUEUE_DEPTH,
                                       f"parameter int QUEUE_DEPTH = {depth}")


def urgent(limit):
    return lambda folder: replace_once(os.path.join(folder, "amla_node_arbiter.sv"), ROUND_ROBIN,
                                       URGENT.format(limit=limit))


def library_areas(liberty):
    """Area of every cell in the libraries."""
    areas = {}
    for path in liberty.split():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in CELL_AREA.finditer(text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit("trials: no cell areas in the libraries")
    return areas


def netlist_area(netlist, areas):
    """Count the cells of a flat netlist and add up their areas; a cell missing from the libraries fails."""
    cells = flops = 0
    total = 0.0
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in areas:
                sys.exit(f"trials: {master} in {netlist} is in no library")
            cells += 1
            flops += master.startswith(("DFF", "SDF"))
            total += areas[master]
    if cells == 0:
        sys.exit(f"trials: no cell in {netlist}")
    return cells, flops, total


def area(synthesize, liberty, build, depths, threads):
    areas = library_areas(liberty)
    rows = []
    for depth in depths:
        folder = os.path.join(build, f"job_queue_{depth}")
        os.makedirs(folder, exist_ok=True)
        top = f"job_queue_{depth}"
        with open(os.path.join(folder, f"{top}.sv"), "w") as stream:
            stream.write(f"""// Generated by tests/dual/trials.py: the builder's job queue alone at depth {depth}
module {top} (
    input  logic         clk,
    input  logic         reset,
    input  logic [1:0]   write_valid,
    input  logic [216:0] write_data [2],
    output logic         read_valid,
    output logic [216:0] read_data,
    input  logic         read_take,
    output logic [3:0]   free_count
);
    amla_job_queue #(.WIDTH(217), .DEPTH({depth})) u_jobs (.*);
endmodule
""")
        with open(os.path.join(folder, "files.f"), "w") as stream:
            stream.write(f"{os.path.join(ROOT, 'rtl', 'amla_job_queue.sv')}\n{os.path.join(folder, top + '.sv')}\n")
        with open(os.path.join(folder, f"{top}.sdc"), "w") as stream:
            stream.write("create_clock -name clk -period 714 [get_ports clk]\n"
                         "set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]\n"
                         "set_output_delay 200 -clock clk [all_outputs]\n")
        result = subprocess.run([*synthesize.split(), top, os.path.join(folder, "files.f"),
                                 os.path.join(folder, f"{top}.sdc"), os.path.join(folder, "out"), str(threads),
                                 *liberty.split()], cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(folder, "synth.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        netlist = os.path.join(folder, "out", f"{top}.v")
        if result.returncode != 0 or not os.path.isfile(netlist):
            sys.exit(f"trials: synthesis of {top} failed, see {folder}/synth.log")
        cells, flops, total = netlist_area(netlist, areas)
        rows.append([str(depth), str(cells), str(flops), f"{total:.1f}"])
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    return "\n".join([lines[0], "  ".join("-" * width for width in widths), *lines[1:]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the derivative's RTL")
    parser.add_argument("--build", required=True, help="folder for the copies, runs and reports")
    parser.add_argument("--synthesize", help="synthesis command, for the area trial")
    parser.add_argument("--liberty", help="libraries of the synthesis, for the area trial")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)

    trials = [("derivative", None)]
    trials += [(f"job_depth_{depth}", job_depth(depth)) for depth in (8, 10, 12)]
    trials += [(f"output_queue_{depth}", queue_depth(depth)) for depth in (8, 16, 32)]
    trials += [(f"urgent_at_{limit}", urgent(limit)) for limit in (1, 2, 3)]
    rows = [bubbles(options.files, build, name, change) for name, change in trials]
    output = ["Bubble runs of the derivative's own bench, each trial on a copy of the RTL",
              table(["Trial", "bubbles", "Cycles", "bubbles_records", "Cycles"], rows)]
    if options.synthesize:
        if not options.liberty:
            parser.error("--synthesize needs --liberty")
        rows = area(options.synthesize, options.liberty, build, (6, 10), options.threads)
        output += ["", "Job queue alone, 217 bits an entry, synthesized at the slow corner; area from the netlist's cells and the"
                   " libraries' figures, flip-flops unscanned",
                   table(["Depth", "Cells", "Flip-flops", "Area um2"], rows)]
    text = "\n".join(output) + "\n"
    with open(os.path.join(build, "trials.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
