#!/usr/bin/env python3
# Flat timing summary over both levels

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^figure (\w+) (-?[\d.]+|)$")
SLACK = re.compile(r"^(whole design|\S+ (?:into|out of))\s+(max|min)\s+(-?[\d.]+) ps\s+(.*)$")
CLOCK = re.compile(r"^clock (\S+)\s+(\d+) sinks\s+insertion\s+(-?[\d.]+) to\s+(-?[\d.]+) ps, mean\s+(-?[\d.]+) ps, skew\s+([\d.]+) ps$")
KNOWN = re.compile(r"^(read \S+ sha256 \w+|group \S+ \S+ \d+ sinks .*|mode \w+, corner \w+, lane .*|annotation: .*|\S.* (max|min)\s+none)$")
SKEW_BOUND = 30.0


def say(message):
    print(f"levels-timing: {message}", flush=True)


def read_report(path):
    figures = {}
    paths = []
    clocks = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if match := FIGURE.match(line):
                figures[match[1]] = float(match[2]) if match[2] else None
            elif match := SLACK.match(line):
                paths.append((match[1], match[2], float(match[3]), match[4]))
            elif match := CLOCK.match(line):
                clocks[match[1]] = {"sinks": int(match[2]), "low": float(match[3]), "high": float(match[4]),
                                    "mean": float(match[5]), "skew": float(match[6])}
            elif line.startswith("FAIL") or " exited " in line:
                problems.append(line)
            elif not KNOWN.match(line):
                problems.append(f"{path}:{number}: unparsed line '{line}'")
    for name in ("whole_max", "whole_min", "boundary_max", "boundary_min"):
        if figures.get(name) is None:
            problems.append(f"{path}: no figure {name}")
    return figures, paths, clocks, problems


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat and view timing of both levels")
    parser.add_argument("--folder", required=True, help="folder of the timing reports")
    parser.add_argument("--skew-bound", type=float, default=SKEW_BOUND, help="bound on clk skew over every sink (ps)")
    parser.add_argument("runs", nargs="+", help="mode_corner of each run, such as func_SS")
    arguments = parser.parse_args()

    failed = False
    rows = []
    for run in arguments.runs:
        reports = {}
        for kind in ("flat", "view"):
            path = os.path.join(arguments.folder, f"{kind}_{run}.txt")
            if not os.path.exists(path):
                say(f"FAIL: {path} is missing")
                return 1
            say(f"reading {path}")
            reports[kind] = read_report(path)
            for problem in reports[kind][3]:
                say(f"{kind} {run}: {problem}")
                failed = True
        flat, view = reports["flat"][0], reports["view"][0]

        # Compare flat slack with the top's own
        for name in ("whole_max", "whole_min", "boundary_max", "boundary_min"):
            figure, own = flat.get(name), view.get(name)
            if figure is None or own is None:
                continue
            verdict = "PASS" if figure >= 0 else "FAIL"
            failed |= figure < 0
            rows.append(f"{run:<10} {name:<13} flat {figure:8.1f} ps  by view {own:8.1f} ps  "
                        f"difference {figure - own:+7.1f} ps  {verdict}")
        for kind in ("flat", "view"):
            for label, check, slack, ends in reports[kind][1]:
                if slack < 0:
                    say(f"{kind} {run}: {label} {check} {slack:.1f} ps {ends}")

        # Hold the flat clock balance to its bound
        clocks = reports["flat"][2]
        if "clk" not in clocks or "s_axi_aclk" not in clocks:
            say(f"FAIL: flat {run} gives no insertion of clk and s_axi_aclk")
            failed = True
            continue
        core, register = clocks["clk"], clocks["s_axi_aclk"]
        verdict = "PASS" if core["skew"] <= arguments.skew_bound else "FAIL"
        failed |= verdict == "FAIL"
        rows.append(f"{run:<10} clk           {core['sinks']} sinks, insertion {core['low']:.1f} to {core['high']:.1f} ps, "
                    f"skew {core['skew']:.1f} ps (bound {arguments.skew_bound:.0f})  {verdict}")
        rows.append(f"{run:<10} s_axi_aclk    {register['sinks']} sinks, insertion {register['low']:.1f} to "
                    f"{register['high']:.1f} ps, skew {register['skew']:.1f} ps, mean {register['mean'] - core['mean']:+.1f} ps "
                    f"from clk's, {register['low'] - core['low']:+.1f} to {register['high'] - core['high']:+.1f} ps at the ends")

    for row in rows:
        say(row)
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
