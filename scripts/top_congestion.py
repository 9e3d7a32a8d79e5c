#!/usr/bin/env python3
"""Global route congestion of the top by floorplan region"""

import argparse
import re
import sys


def say(message):
    print(f"top-congestion: {message}", flush=True)


def outline(path):
    """Lane places, lane size and core from the outline report."""
    with open(path) as handle:
        text = handle.read()
    lane_w, lane_h = map(float, re.search(r"lane: ([\d.]+) x ([\d.]+) um", text).groups())
    west, east, y = map(float, re.search(r"lanes: west at ([\d.]+) R0, east at ([\d.]+) MY, both at y ([\d.]+)",
                                         text).groups())
    return {"lane_w": lane_w, "lane_h": lane_h, "west": west, "east": east, "y": y}


def region(x, y, plan):
    top = plan["y"] + plan["lane_h"]
    if y >= top:
        if x < plan["west"] + plan["lane_w"]:
            return "north band, over slot 0"
        if x >= plan["east"]:
            return "north band, over slot 1"
        return "north band, middle"
    if y < plan["y"]:
        return "south channel"
    if plan["west"] + plan["lane_w"] <= x < plan["east"]:
        return "middle region"
    return "beside or over a lane"


def main():
    parser = argparse.ArgumentParser(description="Sort the global route's congested edges by floorplan region.")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--outline", required=True, help="outline report of the floorplan")
    parser.add_argument("--log", required=True, help="log of the route that wrote the report")
    args = parser.parse_args()

    # Take the route's own last word on the excess over the reserve
    # The router writes no report when no edge is over, so an older report
    # may still stand beside the log.
    with open(args.log) as handle:
        text = handle.read()
    final = text.rfind("GRT-9038")
    excess_line = re.findall(r"GRT-9010\] (.*)", text[final:]) if final >= 0 else []
    if not excess_line:
        say("no gcell edge over the adjusted capacity at the end of the route")
        return 0
    say(f"route: {excess_line[-1]}")

    plan = outline(args.outline)
    counts = {}
    excess = {}
    entry = {}
    with open(args.report) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                entry["over"] = int(match.group(2)) - int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                name = region((x0 + x1) / 2, (y0 + y1) / 2, plan)
                counts[name] = counts.get(name, 0) + 1
                excess[name] = excess.get(name, 0) + entry.get("over", 0)
                entry = {}

    if not counts:
        say("no congested edge in the report")
    for name in sorted(counts):
        say(f"{name}: {counts[name]} edges, {excess[name]} tracks over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
