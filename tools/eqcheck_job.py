#!/usr/bin/env python3
"""Equivalence jobs for eqcheck"""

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


def copy_netlist(top, netlist, target, scan_outputs):
    # Turn the scan outputs into wires, since the RTL ties them off and the
    # layout drives them from the chains
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job: no module {top} in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in scan_outputs]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in scan_outputs:
        declaration = r"(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        if re.search(r"^\s*wire" + declaration, text, re.M):
            text, count = re.subn(r"^\s*output" + declaration + r"\n", "", text, count=1, flags=re.M)
        else:
            text, count = re.subn(r"^(\s*)output" + declaration, r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output {port} in {netlist}")
    with open(target, "w") as handle:
        handle.write(text)


def write_reference(top, sources, liberty, inputs, scan_outputs):
    # Write the RTL as word-level cells, without the scan outputs
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for library in liberty:
        command += ["--lib", library]
    for port in scan_outputs:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)
    kinds = set()
    with open(os.path.join(inputs, "findings.txt")) as handle:
        for line in handle:
            if line.strip():
                kinds.add(line.split()[0])
    return kinds & LOOSE_FINDINGS


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def common_keys(args):
    return [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(library) for library in args.liberty)}",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]


def make_folder(path):
    # Run in the real folder, with the inputs one folder below
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(os.path.join(path, "in"))
    return path


def paired_job(args, work):
    # Pair every flip-flop with its RTL register
    # The golden is the RTL as synthesis read it, in word-level cells, with
    # the flip-flop cells of the netlist under their names.
    folder = make_folder(os.path.join(work, "paired"))
    copy_netlist(args.top, args.words, os.path.join(folder, "in", "words.v"), args.scan_outputs)
    copy_netlist(args.top, args.netlist, os.path.join(folder, "in", "net.v"), args.scan_outputs)
    lines = [
        "input_paths:",
        "  - ['in/words.v']",
        "  - ['in/net.v']",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: words",
    ]
    return folder, lines + common_keys(args)


def free_job(args, work):
    # Prove against the RTL written afresh, with registers free
    # This does not rest on the synthesis record of removed register bits.
    folder = make_folder(os.path.join(work, "free"))
    inputs = os.path.join(folder, "in")
    print("eqcheck_job: writing the reference", flush=True)
    loose = write_reference(args.top, read_sources(args.files), args.liberty, inputs, args.scan_outputs)
    copy_netlist(args.top, args.netlist, os.path.join(inputs, "net.v"), args.scan_outputs)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
    ]
    if loose:
        print(f"eqcheck_job: the reference holds {', '.join(sorted(loose))} (in/findings.txt), so its x values are don't-cares")
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        lines.append("hints: ['in/stages']")
    return folder, lines + common_keys(args)


def run(name, folder, lines):
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: running the {name} job in {folder}", flush=True)
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
    print(f"eqcheck_job: {name} job {verdict} in {time.monotonic() - start:.0f} s", flush=True)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--words", required=True, help="word-level reference of the synthesis run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the jobs")
    parser.add_argument("--free", action="store_true", help="also prove against the RTL with registers free")
    parser.add_argument("--files", help="RTL file list, for the free job")
    parser.add_argument("--stages", help="stages of the synthesis run, as hints for the free job")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of each job in seconds")
    parser.add_argument("--clocks", nargs="+", default=CLOCKS, help="clock ports of the top")
    parser.add_argument("--scan-outputs", nargs="*", default=SCAN_OUTPUTS,
                        help="scan output ports, which the RTL ties off and the layout drives")
    args = parser.parse_args()
    if args.free and not args.files:
        parser.error("--free needs --files")

    work = os.path.realpath(args.work)
    status = run("paired", *paired_job(args, work))
    if args.free:
        status = run("free", *free_job(args, work)) or status
    return status


if __name__ == "__main__":
    sys.exit(main())
