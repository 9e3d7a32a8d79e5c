#!/usr/bin/env python3
"""Self-test of the ECO report on faulty copies of A0."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import eco_report  # noqa: E402

DUMP_SCRIPT = ROOT / "scripts" / "eco_dump.tcl"
CASE_SCRIPT = ROOT / "tests" / "eco_report" / "make_case.tcl"
REPORT_SCRIPT = ROOT / "scripts" / "eco_report.py"
ADDED_MASTER = "BUFx2_ASAP7_75t_L"
HOLD_MASTER = "BUFx24_ASAP7_75t_L"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run_router(router, script, environment, log):
    command = shlex.split(router) + [str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        raise RuntimeError(f"{' '.join(command)} ended with {result.returncode}, see {log}")


def dump(router, database, output):
    run_router(router, DUMP_SCRIPT, {"ECO_DUMP_INPUT": str(database), "ECO_DUMP_OUTPUT": str(output)},
               output.with_suffix(".log"))


def report(a0, b0, note):
    result = subprocess.run([sys.executable, str(REPORT_SCRIPT), "--a0", str(a0), "--b0", str(b0), "--note", str(note)],
                            capture_output=True, text=True, cwd=ROOT)
    failed = set(re.findall(r"^FAIL ([a-z]+):", result.stdout, re.MULTILINE))
    return result.returncode, failed, result.stdout + result.stderr


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, type=Path, help="A0 database")
    parser.add_argument("--work", required=True, type=Path, help="folder for the faulty copies and their dumps")
    parser.add_argument("--router", required=True, help="command that runs a database script")
    parser.add_argument("--keep", action="store_true", help="keep the faulty databases")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    results = Results()

    # Dump A0 and work out the counts of the adding cases
    a0_dump = args.work / "a0.csv"
    print(f"selftest: dumping {args.a0}", flush=True)
    dump(args.router, args.a0, a0_dump)
    a0 = eco_report.read_dump(a0_dump)
    base = len(a0.counted())
    cell_area = sum(inst.area for inst in a0.standard())
    hold_area = sum(inst.area for inst in a0.hold_buffers())
    masters = {inst.master: inst.area for inst in a0.instances.values()}
    added_count = math.ceil(base * 5 / 100)
    hold_cell = masters[HOLD_MASTER]
    hold_count = math.ceil((eco_report.MAX_HOLD_PERCENT * cell_area - 100 * hold_area)
                           / ((100 - eco_report.MAX_HOLD_PERCENT) * hold_cell))
    print(f"selftest: base {base}, {added_count} cells are 5%, {hold_count} of {HOLD_MASTER} "
          f"bring the hold buffers to 7%", flush=True)
    if hold_count * 100 > eco_report.MAX_ADDED_PERCENT * base:
        raise RuntimeError(f"{hold_count} hold buffers would also break the added-cell limit")

    # A0 against itself
    same_dump = args.work / "same.csv"
    dump(args.router, args.a0, same_dump)
    code, failed, text = report(a0_dump, same_dump, args.work / "same.rst")
    results.check("same", code == 0 and not failed and "0 added, 0 resized, 0 moved" in text,
                  f"exit {code}, failed rules {sorted(failed) or 'none'}")

    # Faulty databases
    cases = (
        ("flop_moved", {}, {"register"}),
        ("buffer_moved", {}, {"move"}),
        ("pin_moved", {}, {"pin"}),
        ("added_cells", {"ECO_CASE_COUNT": str(added_count), "ECO_CASE_MASTER": ADDED_MASTER}, {"added"}),
        ("hold_buffers", {"ECO_CASE_COUNT": str(hold_count), "ECO_CASE_MASTER": HOLD_MASTER}, {"hold"}),
    )
    for case, environment, expected in cases:
        database = args.work / f"{case}.odb"
        print(f"selftest: building {case}", flush=True)
        run_router(args.router, CASE_SCRIPT,
                   {"ECO_CASE": case, "ECO_CASE_INPUT": str(args.a0), "ECO_CASE_OUTPUT": str(database), **environment},
                   args.work / f"{case}_build.log")
        case_dump = args.work / f"{case}.csv"
        dump(args.router, database, case_dump)
        if not args.keep:
            database.unlink()
        code, failed, text = report(a0_dump, case_dump, args.work / f"{case}.rst")
        for line in text.splitlines():
            if line.startswith("FAIL "):
                print(f"  {line[:160]}")
        results.check(case, code == 1 and failed == expected,
                      f"exit {code}, failed rules {sorted(failed) or 'none'}, expected {sorted(expected)}")

    # Faulty dumps
    lines = a0_dump.read_text().splitlines(keepends=True)
    first_instance = next(index for index, line in enumerate(lines) if line.startswith("instance,"))
    first_pin = next(index for index, line in enumerate(lines) if line.startswith("columns,pin"))
    shapes = sum(line.startswith("pin,") for line in lines)
    bad_number = lines[first_instance].split(",")
    bad_number[5] += "x"
    faults = (
        ("missing", None, "cannot be read"),
        ("truncated", lines[:len(lines) // 2], "incomplete"),
        ("empty", lines[:first_instance] + lines[first_pin:-1] + [f"end,0,{shapes}\n"], "no instances"),
        ("unparsed", lines[:first_instance] + [",".join(bad_number)] + lines[first_instance + 1:], "not an integer"),
    )
    for fault, content, message in faults:
        path = args.work / f"{fault}.csv"
        path.unlink(missing_ok=True)
        if content is not None:
            path.write_text("".join(content))
        code, failed, text = report(a0_dump, path, args.work / f"{fault}.rst")
        results.check(f"dump_{fault}", code == 2 and message in text and not (args.work / f"{fault}.rst").exists(),
                      f"exit {code}, {text.strip().splitlines()[-1] if text.strip() else 'no output'}")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


def main():
    try:
        return run()
    except (RuntimeError, eco_report.DumpError) as error:
        print(f"selftest: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
