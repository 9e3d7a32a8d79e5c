#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CLOCKS = ["clk", "s_axi_aclk"]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUTS = ["scan_out"]
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def read_sources(file_list):
    sources = []
    with open(file_list) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                sources.append(os.path.abspath(line))
    return sources


def write_reference(top, sources, liberty, inputs):
    # Write the RTL as word-level cells, without the scan outputs
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for library in liberty:
        command += ["--lib", library]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += sources
    print("eqcheck_job: writing the reference", flush=True)
    subprocess.run(command, check=True)
    kinds = set()
    with open(os.path.join(inputs, "findings.txt")) as handle:
        for line in handle:
            if line.strip():
                kinds.add(line.split()[0])
    return kinds & LOOSE_FINDINGS


def copy_netlist(top, netlist, target):
    # Turn the scan outputs into wires, since the RTL ties them off and the
    # layout drives them from the chains
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job: no module {top} in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in SCAN_OUTPUTS]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in SCAN_OUTPUTS:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output {port} in {netlist}")
    with open(target, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the job")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    args = parser.parse_args()

    # Run in the real folder, with the inputs one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    loose = write_reference(args.top, read_sources(args.files), args.liberty, inputs)
    copy_netlist(args.top, args.netlist, os.path.join(inputs, "net.v"))
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Write the job
    # Registers pair by name. ASAP7's DFFHQN stores the complement of D in
    # its Liberty model, so each pair may differ in polarity, which needs
    # plain controls.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(library) for library in args.liberty)}",
        "registers: paired",
        "polarity: either",
        "controls: plain",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if loose:
        print(f"eqcheck_job: the reference holds {', '.join(sorted(loose))}, so its x values are don't-cares")

    # Run the proof
    print(f"eqcheck_job: proving {args.netlist} against the RTL", flush=True)
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
    print(f"eqcheck_job: {verdict} in {time.monotonic() - start:.0f} s")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
