#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import simulator  # noqa: E402

RUNS = ["workload", "mixed", "reset_core", "reset_axi", "backpressure", "keys", "tags", "special", "nolast",
        "strand", "regs"]
PERIOD = "+period_ns=0.714"
DEFAULT_FILES = "rtl/files.f"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
FIGURE = re.compile(r"^(FIGURE triangles_per_kcycle|RATE) ")


def lane_define(lanes):
    # A netlist top has no LANES parameter, so the testbench overrides it only on request
    return [] if lanes == 1 else [f"+define+AMLA_LANES={lanes}"]


def bench_sources(files):
    return ["-f", files, *sorted(glob.glob("sim/macros/*.v")), "sim/cells/ICGx1_ASAP7_75t_L.v",
            "tb/amla_axi_master.sv", "tb/amla_bvh_tb.sv"]


def verilate(build, lanes, quick, files):
    print(f"bench: building amla_bvh_tb in {build}", flush=True)
    sources = bench_sources(files)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "-j", "4", "--top-module", "amla_bvh_tb", *lane_define(lanes),
               "-Mdir", os.path.join(build, "obj"), "-o", "amla_bvh_tb", *sources]

    # Compile without C++ optimisation where the build matters more than the run
    if quick:
        command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    log = os.path.join(build, "build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-20:]), end="")
        print(f"bench: build failed, see {log}")
        return None
    return [os.path.join(build, "obj", "amla_bvh_tb")]


def simulate_command(lanes, files):
    # The simulator compiles on every run, so it needs no build step
    print("bench: running amla_bvh_tb in the simulator", flush=True)
    sources = ["-f", "tb/files.f"] if files == DEFAULT_FILES else bench_sources(files)
    return [*simulator.command(), *lane_define(lanes), *sources, "--top", "amla_bvh_tb", "--seed", "1"]


def run(command, name, build):
    log = os.path.join(build, f"{name}.log")
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run([*command, f"+test={name}", PERIOD], cwd=ROOT, stdout=stream,
                                stderr=subprocess.STDOUT)
    seconds = int(time.monotonic() - start)
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    verdicts = [line for line in lines if VERDICT.match(line)]
    verdict = verdicts[-1] if verdicts else "BENCH FAIL no verdict"
    if verdict == "BENCH PASS" and result.returncode != 0:
        verdict = f"BENCH FAIL exit code {result.returncode}"
    for line in lines:
        if FIGURE.match(line):
            print(f"bench: {name}: {line}")
    print(f"bench: {name}: {verdict} ({seconds} s)", flush=True)
    return verdict == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench")
    parser.add_argument("runs", nargs="*", default=RUNS, help="runs to make (default every run)")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1, help="LANES of the top (default 1)")
    parser.add_argument("--build", default=os.environ.get("BENCH_BUILD", os.path.join(ROOT, "build", "bench")),
                        help="build folder (default $BENCH_BUILD or build/bench)")
    parser.add_argument("--simulator", action="store_true", help="run in the simulator instead of Verilator")
    parser.add_argument("--quick-build", action="store_true", help="compile the Verilator model at -O0")
    parser.add_argument("--files", default=DEFAULT_FILES,
                        help="RTL file list, relative to the repository root (default rtl/files.f)")
    arguments = parser.parse_args()

    if not os.path.isfile(os.path.join(ROOT, arguments.files)):
        parser.error(f"no file list {arguments.files}")
    if arguments.files != DEFAULT_FILES:
        print(f"bench: RTL from {arguments.files}", flush=True)
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Build once for every run
    if arguments.simulator:
        command = simulate_command(arguments.lanes, arguments.files)
    else:
        command = verilate(build, arguments.lanes, arguments.quick_build, arguments.files)
        if command is None:
            return 1

    # Run each with the sign-off clock period
    passed = 0
    for name in arguments.runs:
        passed += run(command, name, build)
    failed = len(arguments.runs) - passed
    print(f"bench: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
