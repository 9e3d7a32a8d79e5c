#!/usr/bin/env python3
"""Sorted-entry queue unit test"""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import simulator  # noqa: E402

TOP = "amla_sorted_queue_tb"
BENCH = os.path.join(HERE, "amla_sorted_queue_tb.sv")
FILES = ["rtl/dual/amla_sorted_queue.sv", "rtl/amla_sram_128x64.sv", "sim/macros/fakeregfile_128x64.v"]
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def verdict(output, returncode):
    """Return the bench's last verdict line, failed on a missing verdict or a bad exit code."""
    verdicts = [line for line in output.splitlines() if VERDICT.match(line)]
    line = verdicts[-1] if verdicts else "BENCH FAIL no verdict"
    if line == "BENCH PASS" and returncode != 0:
        line = f"BENCH FAIL exit code {returncode}"
    return line


def run_seed(label, command, log_path):
    """Run one seed, keep its log and print its verdict with the time it took."""
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            errors="replace")
    seconds = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(result.stdout)
    line = verdict(result.stdout, result.returncode)
    summaries = [summary for summary in result.stdout.splitlines() if summary.startswith("queue: ")]
    shown = [summary for summary in summaries if "entries offered" in summary]
    shown += [summary for summary in summaries if "ERROR" in summary][:3]
    for summary in shown:
        print(f"sorted-queue: {label}: {summary[7:]}")
    print(f"sorted-queue: {label}: {line} ({seconds:.1f} s)", flush=True)
    if line != "BENCH PASS":
        print(f"sorted-queue: {label}: log in {log_path}")
    return line == "BENCH PASS"


def verilate(sources, folder):
    """Build the bench in Verilator and return the executable, or None when the build fails."""
    command = ["verilator", "--binary", "--timing", "--assert", "-Wall", "-Wno-fatal", "-Wno-DECLFILENAME",
               "-Wno-UNUSEDSIGNAL", "--top-module", TOP, "-Mdir", folder, "-j", "4", *sources]
    print("sorted-queue: building in Verilator", flush=True)
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    for line in result.stderr.splitlines():
        if line.startswith("%Warning") or line.startswith("%Error"):
            print(f"sorted-queue: {line}")
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print("sorted-queue: Verilator build FAILED")
        return None
    print(f"sorted-queue: Verilator build done ({time.monotonic() - start:.1f} s)", flush=True)
    return os.path.join(folder, "V" + TOP)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--cycles", type=int, default=200000, help="cycles of random and directed phases a seed")
    parser.add_argument("--files", nargs="+", default=FILES,
                        help="queue, memory wrapper and memory model, relative to the repository root")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "unit-sorted-queue"))
    parser.add_argument("--verilator", action="store_true", help="also run every seed on a Verilator build")
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in arguments.files] + [BENCH]
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"sorted-queue: no file {path}")
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(sources) + "\n")
    print(f"sorted-queue: RTL {' '.join(arguments.files)}", flush=True)
    print(f"sorted-queue: {len(arguments.seeds)} seeds of {arguments.cycles} cycles, logs in {build}", flush=True)

    # Simulator runs
    results = []
    for seed in arguments.seeds:
        command = [*simulator.command(), "-f", file_list, "--top", TOP, "--seed", str(seed),
                   f"+seed={seed}", f"+cycles={arguments.cycles}"]
        results.append(run_seed(f"seed {seed}", command, os.path.join(build, f"seed{seed}.log")))

    # Verilator runs
    if arguments.verilator:
        executable = verilate(sources, os.path.join(build, "verilator"))
        if executable is None:
            results.append(False)
        else:
            for seed in arguments.seeds:
                command = [executable, f"+seed={seed}", f"+cycles={arguments.cycles}"]
                results.append(run_seed(f"Verilator seed {seed}", command,
                                        os.path.join(build, f"verilator-seed{seed}.log")))

    failed = results.count(False)
    print(f"sorted-queue: {len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
