#!/usr/bin/env python3
"""Lane testbench runner"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import simulator  # noqa: E402

CONFIG = "signoff/amla_lane.toml"
DESIGN = "designs/amla_lane.json"
DESIGN_RTL = "build/dual/rtl/"
PERIOD = "+period_ns=0.714"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def bench_entry():
    with open(os.path.join(ROOT, CONFIG), "rb") as stream:
        config = tomllib.load(stream)
    entries = [entry for entry in config.get("extra_bench", []) if entry["top"] == "amla_lane_tb"]
    if len(entries) != 1:
        sys.exit(f"lane-bench: {CONFIG} has no single extra bench amla_lane_tb")
    return entries[0]


def sources(entry, rtl):
    """The lane's RTL from its design description, with the copy in rtl in place of the derivative's."""
    with open(os.path.join(ROOT, DESIGN)) as stream:
        design = json.load(stream)
    files = []
    for path in design["files"]:
        if rtl and path.startswith(DESIGN_RTL):
            path = os.path.join(rtl, path[len(DESIGN_RTL):])
        files.append(path)
    models = sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v")))
    return files + models + ["sim/cells/ICGx1_ASAP7_75t_L.v"] + entry["files"]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("/", "_")


def verilate(entry, files, build, random_start):
    print(f"lane-bench: building {entry['top']} in {build}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", entry.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-j", "4", "--top-module", entry["top"],
               "-Mdir", os.path.join(build, "obj"), "-o", entry["top"], *files]
    if random_start:
        command += ["--x-initial", "unique", "--x-assign", "unique"]
    log = os.path.join(build, "build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-20:]), end="")
        sys.exit(f"lane-bench: build failed, see {log}")
    return [os.path.join(build, "obj", entry["top"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "lane-bench"))
    parser.add_argument("--rtl", help="folder with a copy of the derivative's RTL to test instead")
    parser.add_argument("--verilator", action="store_true", help="build once in Verilator and run there")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="Verilator only: start every register and memory at random from this seed")
    parser.add_argument("--extra", action="append", default=[],
                        help="Verilator only: another file to build with the bench, such as bound checks")
    parser.add_argument("runs", nargs="*", help="plusargs of the runs to repeat (default: every run)")
    options = parser.parse_args()

    entry = bench_entry()
    runs = options.runs or entry["plusargs"]
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    files = sources(entry, options.rtl and os.path.abspath(options.rtl))
    random_start = options.random_start is not None
    if random_start and not options.verilator:
        sys.exit("lane-bench: --random-start needs --verilator")
    if options.extra and not options.verilator:
        sys.exit("lane-bench: --extra needs --verilator")
    files += options.extra

    if options.verilator:
        base = verilate(entry, files, build, random_start)
    else:
        print(f"lane-bench: running {entry['top']} in the simulator", flush=True)
        base = [*simulator.command(), *files, "--top", entry["top"], "--seed", "1"]
    start_options = []
    if random_start:
        start_options = ["+verilator+rand+reset+2", f"+verilator+seed+{options.random_start}"]

    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(build, f"{name}.log")
        started = time.monotonic()
        with open(log, "w") as stream:
            result = subprocess.run([*base, *plusargs.split(), PERIOD, *start_options], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT)
        seconds = time.monotonic() - started
        # Drop Verilator's closing report, which follows the verdict
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.strip() and not line.startswith("- ")]
        verdicts = [line for line in lines if VERDICT.match(line)]
        passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"lane-bench: {name}: {verdict} ({seconds:.1f} s)", flush=True)
        if not passed:
            for line in [line for line in lines if "ERROR" in line][:5]:
                print(f"    {line}")
            failed.append(name)
    print(f"lane-bench: {len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
