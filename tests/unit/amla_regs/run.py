#!/usr/bin/env python3
"""Register block unit test"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "lane", "amla_regs")))
TOP = "amla_regs_tb"
FILES = [os.path.join(ROOT, "rtl", "amla_reset_pipeline.sv"), os.path.join(ROOT, "rtl", "amla_regs.sv"),
         os.path.join(HERE, "amla_regs_tb.sv")]


def passed(output):
    return "1 passed, 0 failed" in output


def main():
    os.makedirs(BUILD, exist_ok=True)

    # Simulate with three seeds
    for seed in (1, 2, 3):
        print(f"regs: simulator, seed {seed}", flush=True)
        result = subprocess.run([*simulator.command(), *FILES, "--top", TOP, "--seed", str(seed)],
                                capture_output=True, text=True)
        with open(os.path.join(BUILD, f"sim_{seed}.log"), "w") as stream:
            stream.write(result.stdout)
        print(result.stderr, end="")
        lines = result.stdout.splitlines()
        print(lines[-1] if lines else "regs: no output from the simulator")
        if result.returncode != 0 or not passed(result.stdout):
            return 1

    # Build and run in Verilator
    print("regs: Verilator", flush=True)
    folder = os.path.join(BUILD, "verilated")
    with open(os.path.join(BUILD, "verilator.log"), "w") as stream:
        result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", TOP,
                                 "-Mdir", folder, *FILES], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"regs: Verilator build failed, see {BUILD}/verilator.log")
        return 1
    result = subprocess.run([os.path.join(folder, "V" + TOP), "+verilator+seed+5"], capture_output=True, text=True)
    with open(os.path.join(BUILD, "verilated.log"), "w") as stream:
        stream.write(result.stdout)
    print(result.stderr, end="")
    for line in result.stdout.splitlines():
        if "passed" in line:
            print(line)
    return 0 if result.returncode == 0 and passed(result.stdout) else 1


if __name__ == "__main__":
    status = main()
    if status:
        print("regs: FAILED")
    sys.exit(status)
