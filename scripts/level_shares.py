#!/usr/bin/env python3
# Hold buffer, SLVT and area shares over both levels

import argparse
import hashlib
import os
import re
import sys

HOLD_BOUND = 7.0
SLVT_BOUND = 25.0
LANE_UTILIZATION_BOUND = 72.0
LANE_MASTER = "amla_lane"
LANE_COPIES = 2
SKIPPED = re.compile(r"^(TAPCELL|DECAP|FILLER|FILLERxp)")
HOLD_NAME = re.compile(r"^hold\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CORE = re.compile(r"^core: [\d.]+ x [\d.]+ um, ([\d.]+) um2$")
OWN = re.compile(r"^top's own area: ([\d.]+) um2$")


def say(message):
    print(f"levels-shares: {message}", flush=True)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"class": "", "area": None}
                elif name and fields[0] == "CLASS":
                    masters[name]["class"] = fields[1]
                elif name and fields[0] == "SIZE":
                    masters[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return masters


def read_components(path, masters):
    counts = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0, "blocks": 0.0, "lanes": 0}
    problems = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                problems.append(f"{path}:{number}: unparsed component '{line.strip()}'")
                continue
            name, master = match[1], match[2]
            if master == LANE_MASTER:
                counts["lanes"] += 1
                continue
            if master not in masters or masters[master]["area"] is None:
                problems.append(f"{path}:{number}: {master} has no LEF size")
                continue
            area = masters[master]["area"]
            if masters[master]["class"] == "BLOCK":
                counts["blocks"] += area
                continue
            if SKIPPED.match(master) or masters[master]["class"] in ("ENDCAP", "SPACER"):
                continue
            counts["cells"] += 1
            counts["area"] += area
            if HOLD_NAME.match(name.replace("\\", "").split("/")[-1]):
                counts["hold"] += 1
                counts["hold_area"] += area
            if master.endswith("_ASAP7_75t_SL"):
                counts["slvt"] += 1
    if counts["cells"] == 0:
        problems.append(f"{path}: no standard cells")
    return counts, problems


def read_figure(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                return float(match[1])
    return None


def main():
    parser = argparse.ArgumentParser(description="Shares of hold buffers, SLVT cells and area at each level and flat")
    parser.add_argument("--top-def", required=True, help="routed top DEF")
    parser.add_argument("--lane-def", required=True, help="routed lane DEF")
    parser.add_argument("--top-outline", required=True, help="top's outline report (its own area)")
    parser.add_argument("--lane-outline", required=True, help="lane's outline report (its core area)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and lane LEFs")
    parser.add_argument("--hold-bound", type=float, default=HOLD_BOUND, help="hold buffer share bound (%% of cell area)")
    parser.add_argument("--slvt-bound", type=float, default=SLVT_BOUND, help="SLVT share bound (%% of cells)")
    arguments = parser.parse_args()

    # Check and name the inputs
    inputs = [arguments.top_def, arguments.lane_def, arguments.top_outline, arguments.lane_outline] + arguments.lef
    for path in inputs:
        if not os.path.exists(path):
            say(f"FAIL: {path} is missing")
            return 1
    for path in inputs[:4]:
        say(f"read {path} sha256 {digest(path)}")
    masters = read_lefs(arguments.lef)
    say(f"{len(masters)} masters in {len(arguments.lef)} LEFs")

    # Count both levels
    top, problems = read_components(arguments.top_def, masters)
    lane, lane_problems = read_components(arguments.lane_def, masters)
    problems += lane_problems
    if top["lanes"] != LANE_COPIES:
        problems.append(f"{arguments.top_def}: {top['lanes']} lanes placed, expected {LANE_COPIES}")
    own_area = read_figure(arguments.top_outline, OWN)
    top_core = read_figure(arguments.top_outline, CORE)
    lane_core = read_figure(arguments.lane_outline, CORE)
    for label, value in (("top's own area", own_area), ("top core", top_core), ("lane core", lane_core)):
        if value is None:
            problems.append(f"no {label} in the outline reports")
    for problem in problems[:20]:
        say(f"FAIL: {problem}")
    if problems:
        return 1

    flat = {key: top[key] + LANE_COPIES * lane[key] for key in ("cells", "area", "hold", "hold_area", "slvt", "blocks")}
    # Judge the lane and both levels together
    # The bounds hold over both levels and for the frozen lane alone. The
    # top's own shares are given beside them and not judged.
    failed = False
    for label, counts in (("top", top), ("lane", lane), ("flat", flat)):
        hold = 100.0 * counts["hold_area"] / counts["area"]
        slvt = 100.0 * counts["slvt"] / counts["cells"]
        hold_verdict = "PASS" if hold < arguments.hold_bound else "FAIL"
        slvt_verdict = "PASS" if slvt <= arguments.slvt_bound else "FAIL"
        if label == "top":
            hold_verdict = f"{'under' if hold_verdict == 'PASS' else 'over'}, not judged"
            slvt_verdict = f"{'under' if slvt_verdict == 'PASS' else 'over'}, not judged"
        failed |= "FAIL" in (hold_verdict, slvt_verdict)
        say(f"{label:<5} hold buffers {counts['hold']} cells, {counts['hold_area']:.1f} of {counts['area']:.1f} um2, "
            f"{hold:.2f} % (under {arguments.hold_bound:g} %)  {hold_verdict}")
        say(f"{label:<5} SLVT {counts['slvt']} of {counts['cells']} cells, {slvt:.1f} % "
            f"(at most {arguments.slvt_bound:g} %)  {slvt_verdict}")

    # Utilization at each level and flat
    lane_utilization = 100.0 * (lane["area"] + lane["blocks"]) / lane_core
    verdict = "PASS" if lane_utilization <= LANE_UTILIZATION_BOUND else "FAIL"
    failed |= verdict == "FAIL"
    say(f"lane  utilization {lane['area']:.1f} um2 of cells and {lane['blocks']:.1f} um2 of memories over "
        f"{lane_core:.1f} um2, {lane_utilization:.2f} % (at most {LANE_UTILIZATION_BOUND:g} %)  {verdict}")
    say(f"top   utilization {top['area']:.1f} um2 of its own cells over its own {own_area:.1f} um2, "
        f"{100.0 * top['area'] / own_area:.1f} %")
    say(f"flat  utilization {flat['area']:.1f} um2 of cells and {flat['blocks']:.1f} um2 of memories over the core's "
        f"{top_core:.1f} um2, {100.0 * (flat['area'] + flat['blocks']) / top_core:.1f} %")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
