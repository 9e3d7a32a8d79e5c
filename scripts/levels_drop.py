#!/usr/bin/env python3
# Summed static drop at each lane

import argparse
import csv
import os
import re
import sys

BOUND = 2.5
RAILS = ("VDD", "VSS")
LANES = ("g_lane[0].u_lane", "g_lane[1].u_lane")
LOG_FIGURE = re.compile(r"^(Supply voltage|Worstcase voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def say(message):
    print(f"levels-drop: {message}", flush=True)


def read_log(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = LOG_FIGURE.match(line.strip())
            if match:
                figures[match[1]] = float(match[2].rstrip("%"))
    missing = [name for name in ("Supply voltage", "Worstcase IR drop", "Percentage drop") if name not in figures]
    return figures, missing


def read_lane_pins(path, rail, supply):
    # Worst drop on the rail at each lane's own pins in the top's solution
    worst = {lane: None for lane in LANES}
    layers = {lane: set() for lane in LANES}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise SystemExit(f"levels-drop: FAIL: {path} has the header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise SystemExit(f"levels-drop: FAIL: {path}:{number}: unparsed row {row}")
            name = row[0].replace("\\", "")
            if name not in worst:
                continue
            try:
                voltage = float(row[5])
            except ValueError:
                raise SystemExit(f"levels-drop: FAIL: {path}:{number}: unparsed voltage '{row[5]}'")
            drop = supply - voltage if rail == "VDD" else voltage
            layers[name].add(row[2])
            if worst[name] is None or drop > worst[name]:
                worst[name] = drop
    return worst, layers


def main():
    parser = argparse.ArgumentParser(description="Add the lane's own drop to the top's drop at each lane's pins")
    parser.add_argument("--lane-ir", required=True, help="the lane's IR folder (RAIL.log)")
    parser.add_argument("--top-ir", required=True, help="the top's IR folder (RAIL.log and RAIL.voltage.csv)")
    parser.add_argument("--bound", type=float, default=BOUND, help="bound on the summed drop (%% of the supply)")
    arguments = parser.parse_args()

    failed = False
    for rail in RAILS:
        paths = {"lane log": os.path.join(arguments.lane_ir, f"{rail}.log"),
                 "top log": os.path.join(arguments.top_ir, f"{rail}.log"),
                 "top voltages": os.path.join(arguments.top_ir, f"{rail}.voltage.csv")}
        missing = [f"{label} {path}" for label, path in paths.items() if not os.path.exists(path)]
        if missing:
            for item in missing:
                say(f"FAIL: {rail}: the {item} is missing")
            failed = True
            continue
        for label, path in paths.items():
            say(f"{rail}: read the {label} {path}")

        lane, lane_missing = read_log(paths["lane log"])
        top, top_missing = read_log(paths["top log"])
        if lane_missing or top_missing:
            say(f"FAIL: {rail}: no {', '.join(lane_missing + top_missing)} in the IR logs")
            failed = True
            continue
        supply = top["Supply voltage"]
        lane_share = 100.0 * lane["Worstcase IR drop"] / lane["Supply voltage"]
        say(f"{rail}: lane's own worst drop {1000 * lane['Worstcase IR drop']:.2f} mV, {lane_share:.2f} %")
        say(f"{rail}: top's worst drop {1000 * top['Worstcase IR drop']:.2f} mV, {top['Percentage drop']:.2f} %")

        say(f"{rail}: lane's own and top's worst drop together {lane_share + top['Percentage drop']:.2f} %, "
            f"not a bound, since the top's solution carries no lane current")

        # Take each lane's drop at its M9 pins only
        # The top's solver reports a block as one node, which is not the
        # voltage at the block's supply pins.
        worst, layers = read_lane_pins(paths["top voltages"], rail, supply)
        for name in LANES:
            if worst[name] is None or "M9" not in layers[name]:
                found = ",".join(sorted(layers[name])) or "no rows"
                say(f"FAIL: {rail}: {paths['top voltages']} gives {name} on {found}, not at its M9 pins")
                failed = True
                continue
            share = 100.0 * worst[name] / supply
            total = lane_share + share
            verdict = "PASS" if total <= arguments.bound else "FAIL"
            failed |= verdict == "FAIL"
            say(f"{rail}: {name} pins on {','.join(sorted(layers[name]))}: top {1000 * worst[name]:.2f} mV, "
                f"{share:.2f} %, with the lane's own {total:.2f} % (at most {arguments.bound:g} %)  {verdict}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
