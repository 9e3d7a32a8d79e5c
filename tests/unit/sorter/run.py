#!/usr/bin/env python3
"""Sorter unit test in the simulator and in Verilator."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "sorter")))
FILES = "tests/unit/sorter/sorter.f"
TOP = "amla_sorter_tb"


def passed(output):
    """The bench closes with 'sorter: N passed, 0 failed' only when every group passed."""
    lines = [line for line in output.splitlines() if line.startswith("sorter: ") and " passed, " in line]
    return bool(lines) and lines[-1].endswith(" 0 failed")


def simulate(seed):
    command = simulator.command() + ["-f", FILES, "--top", TOP, "--seed", str(seed)]
    print(f"sorter: simulating, seed {seed}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr[-3000:])
    return result.returncode == 0 and passed(result.stdout)


def verilate(seed):
    folder = os.path.join(BUILD, "verilated")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY",
               "--top-module", TOP, "-Mdir", folder, "-f", FILES, "-j", "4"]
    print("sorter: building in Verilator", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    for line in result.stderr.splitlines():
        if line.startswith("%Warning") or line.startswith("%Error"):
            print(line)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return False
    print(f"sorter: running the Verilator build, seed {seed}", flush=True)
    result = subprocess.run([os.path.join(folder, "V" + TOP), f"+verilator+seed+{seed}"],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr[-3000:])
    return result.returncode == 0 and passed(result.stdout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-verilator", action="store_true", help="run the simulator only")
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    ok = simulate(arguments.seed)
    if not arguments.no_verilator:
        ok = verilate(arguments.seed) and ok
    print("sorter:", "passed" if ok else "FAILED")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
