#!/usr/bin/env python3
"""Core reset sweep testbench runner for the speed grade"""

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

CONFIG = "signoff/amla_bvh_1g6.toml"
DESIGN = "designs/amla_bvh_1g6.json"
DESIGN_RTL = "build/1g6/rtl/"
TOP = "amla_reset_sweep_tb"
PERIOD = "+period_ns=0.625"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def bench_entry():
    with open(os.path.join(ROOT, CONFIG), "rb") as stream:
        config = tomllib.load(stream)
    entries = [entry for entry in config.get("extra_bench", []) if entry["top"] == TOP]
    if len(entries) != 1:
        sys.exit(f"reset-sweep: {CONFIG} has no single extra bench {TOP}")
    return entries[0]


def sources(entry, rtl):
    """The speed grade's RTL from its design description, with the files of rtl in its place where given."""
    with open(os.path.join(ROOT, DESIGN)) as stream:
        design = json.load(stream)
    files = []
    for path in design["files"]:
        if rtl and path.startswith(DESIGN_RTL):
            path = os.path.join(rtl, path[len(DESIGN_RTL):])
        if not os.path.exists(os.path.join(ROOT, path)):
            sys.exit(f"reset-sweep: {path} is missing; run make 1g6-rtl")
        files.append(path)
    models = sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v")))
    return files + models + ["sim/cells/ICGx1_ASAP7_75t_L.v"] + entry["files"]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("/", "_")


def verilate(entry, files, build):
    print(f"reset-sweep: building {entry['top']} in {build}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", entry.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-j", "4", "-O1", "--top-module", entry["top"],
               "-Mdir", os.path.join(build, "obj"), "-o", entry["top"], *files]
    log = os.path.join(build, "build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-20:]), end="")
        sys.exit(f"reset-sweep: build failed, see {log}")
    return [os.path.join(build, "obj", entry["top"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "1g6-reset-sweep"))
    parser.add_argument("--rtl", help="folder with RTL to test instead of the speed grade's, such as rtl or a copy")
    parser.add_argument("--verilator", action="store_true", help="build once in Verilator and run there")
    parser.add_argument("--probe", action="store_true",
                        help="bind the sorter's reset probe in, to count reset edges with a link fetch pending")
    parser.add_argument("runs", nargs="*", help="plusargs of the runs to repeat (default: every run)")
    options = parser.parse_args()

    entry = bench_entry()
    runs = options.runs or entry["plusargs"]
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    files = sources(entry, options.rtl and os.path.abspath(options.rtl))
    if options.probe:
        files.append("tests/1g6/sort_reset_probe.sv")

    if options.verilator:
        base = verilate(entry, files, build)
    else:
        print(f"reset-sweep: running {entry['top']} in the simulator", flush=True)
        base = [*simulator.command(), *files, "--top", entry["top"], "--seed", "1"]

    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(build, f"{name}.log")
        started = time.monotonic()
        with open(log, "w") as stream:
            result = subprocess.run([*base, *plusargs.split(), PERIOD], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT)
        seconds = time.monotonic() - started
        # Drop Verilator's closing report, which follows the verdict
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.strip() and not line.startswith("- ")]
        verdicts = [line for line in lines if VERDICT.match(line)]
        passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
        verdict = verdicts[-1] if verdicts else "no verdict"
        probes = sum(1 for line in lines if line.startswith("sort_reset_probe:"))
        extra = f", {probes} reset edges with a link fetch pending" if options.probe else ""
        print(f"reset-sweep: {name}: {verdict} ({seconds:.1f} s{extra})", flush=True)
        if not passed:
            for line in [line for line in lines if "ERROR" in line][:5]:
                print(f"    {line}")
            failed.append(name)
    print(f"reset-sweep: {len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
