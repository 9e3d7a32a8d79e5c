#!/usr/bin/env python3
# Reset X-check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SHOWN_ERRORS = 20
BENCH = os.path.join(ROOT, "tests", "xcheck", "amla_xcheck_tb.sv")


def say(message):
    print(f"xcheck: {message}", flush=True)


def read_file_list(path):
    # Take relative paths from the current folder, as a simulator's -f does
    files = []
    with open(path) as handle:
        for line in handle:
            entry = re.sub(r"(//|#).*", "", line).strip()
            if entry:
                files.append(os.path.abspath(entry))
    return files


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after each reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--files", help="RTL file list, relative to the current folder")
    source.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", default="", help="simulator command")
    parser.add_argument("--cells", default=cell_models.default_cell_folder(), help="platform cell models")
    parser.add_argument("--block-netlist", help="netlist of a hardened block that the netlist instantiates")
    arguments = parser.parse_args()
    start = time.time()

    # Check the inputs
    design = arguments.files or arguments.netlist
    if not os.path.exists(design):
        say(f"FAIL: {design} is missing")
        return 1
    if not arguments.simulator:
        say("FAIL: no simulator command given")
        return 1
    os.makedirs(arguments.work, exist_ok=True)

    # Collect the design, the memory and clock gate models and the bench
    macros = os.path.join(ROOT, "sim", "macros")
    files = [os.path.join(macros, name) for name in sorted(os.listdir(macros)) if name.endswith(".v")]
    files.append(os.path.join(ROOT, "sim", "cells", f"{CLOCK_GATE}.v"))
    if arguments.files:
        files += read_file_list(arguments.files)
        say(f"RTL from {arguments.files}")
    else:
        if not os.path.exists(arguments.cells):
            say(f"FAIL: {arguments.cells} is missing")
            return 1
        netlists = [arguments.netlist]
        used = arguments.netlist
        if arguments.block_netlist:
            if not os.path.exists(arguments.block_netlist):
                say(f"FAIL: {arguments.block_netlist} is missing")
                return 1
            netlists.insert(0, arguments.block_netlist)
            say(f"block netlist {arguments.block_netlist}")

            # Model the cells of both levels
            used = os.path.join(arguments.work, "netlists.v")
            with open(used, "w") as handle:
                for path in netlists:
                    with open(path) as part:
                        handle.write(part.read())
        models = os.path.join(arguments.work, "cells.v")
        count = cell_models.write_models(used, models, arguments.cells, {CLOCK_GATE})
        say(f"netlist {arguments.netlist}, {count} cell models in {models}")
        files += [models] + [os.path.abspath(path) for path in netlists]
    files.append(BENCH)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        say(f"FAIL: {', '.join(missing)} missing")
        return 1
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run from X through both resets
    log_path = os.path.join(arguments.work, "xcheck.log")
    say(f"simulating, log in {log_path}")
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "amla_xcheck_tb", "--seed", "1"]
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"FAIL: cannot start the simulator: {error}")
            return 1
        errors = 0
        for line in process.stdout:
            log.write(line)
            if "error" in line.lower():
                errors += 1
            if line.startswith(("xcheck:", "XCHECK ")) or re.match(r"\d+ passed, \d+ failed", line) \
                    or ("error" in line.lower() and errors <= SHOWN_ERRORS):
                print(line.rstrip(), flush=True)
            if line.startswith("XCHECK "):
                verdict = line.split()[1]
        code = process.wait()
    say(f"simulator exit code {code}, verdict {verdict or 'none'}, {time.time() - start:.0f} s")

    passed = code == 0 and verdict == "PASS"
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
