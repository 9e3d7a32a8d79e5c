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

    # The ground rail's log gives 0 V as its supply, so both rails take the
    # supply from the power rail's log
    failed = False
    nominal = None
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
        if rail == "VDD":
            nominal = top["Supply voltage"]
        if not nominal:
            say(f"FAIL: {rail}: no supply voltage from the VDD logs")
            failed = True
            continue
        supply = nominal
        lane_share = 100.0 * lane["Worstcase IR drop"] / supply
        say(f"{rail}: lane's own worst drop {1000 * lane['Worstcase IR drop']:.2f} mV, {lane_share:.2f} %")
        say(f"{rail}: top's worst drop {1000 * top['Worstcase IR drop']:.2f} mV, "
            f"{100.0 * top['Worstcase IR drop'] / supply:.2f} %")

        # Bound the top's drop at each lane by its worst drop anywhere
        # The top's solver reports each lane as one node at its centre, with
        # the lane's own current, and not the voltage at each of its M9 pins,
        # so the top's worst drop over the whole net stands for the drop at
        # the lane's pins. It can only be larger.
        top_share = 100.0 * top["Worstcase IR drop"] / supply
        worst, layers = read_lane_pins(paths["top voltages"], rail, supply)
        for name in LANES:
            if worst[name] is None:
                say(f"FAIL: {rail}: {paths['top voltages']} has no node of {name}")
                failed = True
                continue
            total = lane_share + top_share
            verdict = "PASS" if total <= arguments.bound else "FAIL"
            failed |= verdict == "FAIL"
            say(f"{rail}: {name}: top {1000 * worst[name]:.2f} mV at its node ({','.join(sorted(layers[name]))}), "
                f"bounded by the top's worst {top_share:.2f} %; with the lane's own {total:.2f} % "
                f"(at most {arguments.bound:g} %)  {verdict}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
