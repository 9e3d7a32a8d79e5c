#!/usr/bin/env python3
"""Open the supply strap columns of a block's top layer in its LEF abstract."""

import argparse
import re
import sys


def say(message):
    print(f"open-strap-columns: {message}", flush=True)


def supply_columns(text, layer):
    # x ranges of the supply pins' shapes on the layer
    columns = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
            continue
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                columns.append((float(words[1]), float(words[3])))
    return sorted(columns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with every used layer blocked over the die")
    parser.add_argument("--out", required=True, help="abstract to write")
    parser.add_argument("--layer", default="M9", help="layer of the supply straps")
    args = parser.parse_args()

    text = open(args.lef).read()
    columns = supply_columns(text, args.layer)
    if not columns:
        say(f"{args.lef} has no supply pin on {args.layer}")
        return 1

    # Find the one blockage of the layer over the whole die
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    blockage = re.compile(r"(^\s*LAYER " + re.escape(args.layer) + r" ;\n)(\s*RECT\s+0 0 (\S+) (\S+) ;\n)", re.M)
    obs = text.index("\n  OBS\n")
    match = blockage.search(text, obs)
    if match is None or abs(float(match.group(3)) - width) > 1e-6 or abs(float(match.group(4)) - height) > 1e-6:
        say(f"{args.lef} does not block {args.layer} over the whole die")
        return 1

    # Block the layer between the columns, over the full height
    rectangles = []
    start = 0.0
    for x0, x1 in columns:
        if x0 > start:
            rectangles.append((start, x0))
        start = max(start, x1)
    if start < width:
        rectangles.append((start, width))
    lines = "".join(f"     RECT  {x0:g} 0 {x1:g} {height:g} ;\n" for x0, x1 in rectangles)
    text = text[:match.start(2)] + lines + text[match.end(2):]

    # Say so under the writer's line
    first, rest = text.split("\n", 1)
    text = f"{first}\n# {args.layer} is then opened over its {len(columns)} supply strap columns by scripts/open_strap_columns.py.\n{rest}"
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"{len(columns)} strap columns open on {args.layer}, {len(rectangles)} blockages between them, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
