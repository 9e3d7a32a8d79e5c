#!/usr/bin/env python3
"""Deck markers of one rule against the memories inside a top's hardened blocks"""

import argparse
import re
import sys

from check_floorplan import read_lefs


def say(message):
    print(f"nested-markers: {message}", flush=True)


def read_components(path):
    """Placed components of a DEF: name, master, place in um and orientation."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise SystemExit(f"nested-markers: {path} has no units or no components")
    dbu = int(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = {"master": match.group(2), "x": int(match.group(3)) / dbu,
                                                   "y": int(match.group(4)) / dbu, "orient": match.group(5)}
    return components


def block_copies(components, master):
    """Each placed copy of the block: name, place and orientation."""
    return [(name, component["x"], component["y"], component["orient"])
            for name, component in components.items() if component["master"] == master]


def to_block(point, copy, width, height):
    _, x0, y0, orient = copy
    x, y = point
    if orient == "N":
        return x - x0, y - y0
    if orient == "FN":
        return x0 + width - x, y - y0
    if orient == "FS":
        return x - x0, y0 + height - y
    if orient == "S":
        return x0 + width - x, y0 + height - y
    raise SystemExit(f"nested-markers: orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the deck's marker list of the top's run")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", default="amla_lane")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the block and of its memories")
    parser.add_argument("--memories", default="fake", help="prefix of the memories' masters")
    parser.add_argument("--margin", type=float, default=0.3, help="um around a memory's outline")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    if args.block not in masters:
        raise SystemExit(f"nested-markers: no LEF gives {args.block}")
    width, height = masters[args.block]["size"]
    copies = block_copies(read_components(args.top_def), args.block)
    if not copies:
        raise SystemExit(f"nested-markers: {args.top_def} places no {args.block}")

    # Memory outlines in the block's own coordinates
    memories = []
    for name, component in read_components(args.block_def).items():
        if not component["master"].startswith(args.memories):
            continue
        size = masters.get(component["master"])
        if size is None:
            raise SystemExit(f"nested-markers: no LEF gives {component['master']}")
        w, h = size["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        memories.append((name, component["x"], component["y"], component["x"] + w, component["y"] + h))
    say(f"{len(copies)} copies of {args.block}, {len(memories)} memories in each")

    # Place each marker
    markers = 0
    outside = []
    counts = {}
    with open(args.violations) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] != args.rule:
                continue
            if len(fields) != 5:
                raise SystemExit(f"nested-markers: {args.violations}:{number}: cannot read '{line.strip()}'")
            markers += 1
            point = (float(fields[1]), float(fields[2]))
            found = None
            for copy in copies:
                x, y = to_block(point, copy, width, height)
                if not (0 <= x <= width and 0 <= y <= height):
                    continue
                for memory in memories:
                    if memory[1] - args.margin <= x <= memory[3] + args.margin and \
                            memory[2] - args.margin <= y <= memory[4] + args.margin:
                        found = (copy[0], memory[0])
            if found:
                counts[found] = counts.get(found, 0) + 1
            else:
                outside.append(point)
    if markers == 0:
        say(f"FAIL no marker of {args.rule} in {args.violations}")
        return 1
    for (copy, memory), count in sorted(counts.items()):
        say(f"{count:4d} on {copy}/{memory}")
    for point in outside[:10]:
        say(f"outside every memory: ({point[0]:.3f}, {point[1]:.3f})")
    if outside:
        say(f"FAIL {len(outside)} of {markers} markers of {args.rule} lie outside the blocks' memories")
        return 1
    say(f"PASS all {markers} markers of {args.rule} lie on memories inside {args.block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
