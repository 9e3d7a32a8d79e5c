#!/usr/bin/env python3
# Footprint and pins against the released abstract

import argparse
import re
import sys

SCAN_PORTS = 16
SUPPLY_USES = ("POWER", "GROUND")
EDGE_DIRECTION = {"north": "west to east", "south": "west to east", "west": "north to south", "east": "north to south"}
SHOWN_PROBLEMS = 20


def say(message):
    print(f"lef-compare: {message}", flush=True)


class Abstract:
    """The macro of a block abstract: outline, class and every pin with its shapes."""

    def __init__(self, path):
        self.path = path
        self.macro = None
        self.header = {}
        self.pins = {}
        pin = None
        layer = None
        in_port = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    if self.macro is not None:
                        raise SystemExit(f"lef-compare: {path}:{number}: a second MACRO")
                    self.macro = words[1]
                elif self.macro is None:
                    continue
                elif pin is None and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                    self.header[keyword] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shape": "", "rects": []}
                    if pin["name"] in self.pins:
                        raise SystemExit(f"lef-compare: {path}:{number}: pin {pin['name']} is listed twice")
                    self.pins[pin["name"]] = pin
                elif pin is None:
                    if keyword == "OBS":
                        break
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "SHAPE":
                    pin["shape"] = words[1]
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "LAYER" and in_port:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and in_port:
                    numbers = tuple(round(float(word), 4) for word in words[1:] if word != ";")
                    pin["rects"].append((layer, keyword, numbers))
                elif keyword == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
        if self.macro is None or "SIZE" not in self.header:
            raise SystemExit(f"lef-compare: {path}: no MACRO with a SIZE")
        size = re.fullmatch(r"(\S+) BY (\S+)", self.header["SIZE"])
        if not size:
            raise SystemExit(f"lef-compare: {path}: cannot read SIZE {self.header['SIZE']}")
        self.width, self.height = float(size.group(1)), float(size.group(2))

    def edge(self, pin):
        """The edge that a signal pin's first shape touches, with its center along that edge."""
        layer, kind, numbers = pin["rects"][0]
        x0, y0, x1, y1 = numbers[:4] if kind == "RECT" else (min(numbers[0::2]), min(numbers[1::2]),
                                                               max(numbers[0::2]), max(numbers[1::2]))
        touching = [name for name, hit in (("north", abs(y1 - self.height) < 1e-6), ("south", abs(y0) < 1e-6),
                                           ("west", abs(x0) < 1e-6), ("east", abs(x1 - self.width) < 1e-6)) if hit]
        if len(touching) != 1:
            return None, None
        along = (x0 + x1) / 2 if touching[0] in ("north", "south") else (y0 + y1) / 2
        return touching[0], round(along, 4)

    def order(self):
        """{edge: signal pins in order along it}, and the pins on no single edge."""
        edges = {edge: [] for edge in EDGE_DIRECTION}
        loose = []
        for pin in self.pins.values():
            if pin["use"] in SUPPLY_USES:
                continue
            if not pin["rects"]:
                loose.append(pin["name"])
                continue
            edge, along = self.edge(pin)
            if edge is None:
                loose.append(pin["name"])
                continue
            edges[edge].append((along, pin["name"]))
        return {edge: [name for _, name in sorted(pins, reverse=edge in ("west", "east"))]
                for edge, pins in edges.items()}, sorted(loose)


def describe(rects):
    return "; ".join(f"{layer} {kind} {' '.join(f'{value:g}' for value in numbers)}" for layer, kind, numbers in rects)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, problems, detail):
        ok = not problems
        say(f"{'PASS' if ok else 'FAIL'} {name}: {detail if ok else f'{len(problems)} problems'}")
        for problem in problems[:SHOWN_PROBLEMS]:
            say(f"  {problem}")
        if len(problems) > SHOWN_PROBLEMS:
            say(f"  and {len(problems) - SHOWN_PROBLEMS} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def compare(released, built):
    checks = Checks()

    # Outline and macro header
    problems = []
    if (built.width, built.height) != (released.width, released.height):
        problems.append(f"size {built.width:g} x {built.height:g} um, released {released.width:g} x {released.height:g} um")
    for keyword in sorted(set(released.header) | set(built.header)):
        if keyword != "SIZE" and released.header.get(keyword) != built.header.get(keyword):
            problems.append(f"{keyword} '{built.header.get(keyword, '')}', released '{released.header.get(keyword, '')}'")
    if built.macro != released.macro:
        problems.append(f"macro {built.macro}, released {released.macro}")
    checks.judge("outline", problems, f"macro {built.macro}, {built.width:g} x {built.height:g} um, "
                 f"{released.header.get('CLASS', 'no class')}, as released")

    # Every signal pin
    problems = []
    signal = {name for name, pin in released.pins.items() if pin["use"] not in SUPPLY_USES}
    built_signal = {name for name, pin in built.pins.items() if pin["use"] not in SUPPLY_USES}
    problems += [f"{name} is in the released abstract only" for name in sorted(signal - built_signal)]
    problems += [f"{name} is not in the released abstract" for name in sorted(built_signal - signal)]
    layers = {}
    for name in sorted(signal & built_signal):
        mine, theirs = built.pins[name], released.pins[name]
        for field in ("direction", "use", "shape"):
            if mine[field] != theirs[field]:
                problems.append(f"{name}: {field} {mine[field] or 'none'}, released {theirs[field] or 'none'}")
        if sorted(mine["rects"]) != sorted(theirs["rects"]):
            problems.append(f"{name} moved: {describe(mine['rects'])}, released {describe(theirs['rects'])}")
        for layer, _, _ in theirs["rects"]:
            layers[layer] = layers.get(layer, 0) + 1
    checks.judge("signal pins", problems, f"{len(signal)} pins with the released name, direction, use, shape, "
                 f"layer and position (" + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())) + ")")

    # Order along each edge
    problems = []
    released_order, released_loose = released.order()
    built_order, built_loose = built.order()
    problems += [f"{name} does not touch exactly one edge" for name in built_loose if name not in released_loose]
    for edge, wanted in released_order.items():
        have = built_order[edge]
        if have == wanted:
            continue
        for index, (mine, theirs) in enumerate(zip(have, wanted), 1):
            if mine != theirs:
                problems.append(f"{edge} edge, pin {index} ({EDGE_DIRECTION[edge]}) is {mine}, released {theirs}")
        if len(have) != len(wanted):
            problems.append(f"{edge} edge holds {len(have)} pins, released {len(wanted)}")
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in released_order.items() if pins)
    checks.judge("pin order", problems, f"the released order on every edge ({counts})")

    # Scan ports
    problems = []
    wanted = ["scan_en"] + [f"scan_{side}[{bit}]" for side in ("in", "out") for bit in range(SCAN_PORTS)]
    for name in wanted:
        for abstract, which in ((released, "released"), (built, "built")):
            if name not in abstract.pins:
                problems.append(f"{name} is missing from the {which} abstract")
        if name in released.pins and name in built.pins and released.pins[name] != built.pins[name]:
            problems.append(f"{name} differs from the released pin")
    extra = [name for name in built.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name) and name not in wanted]
    problems += [f"{name} is a scan port beyond the {SCAN_PORTS} chains" for name in sorted(extra)]
    checks.judge("scan ports", problems, f"scan_en and {SCAN_PORTS} scan_in and scan_out ports as released")

    # Supply pins
    problems = []
    supplies = {name for name, pin in released.pins.items() if pin["use"] in SUPPLY_USES}
    built_supplies = {name for name, pin in built.pins.items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        problems.append("the released abstract has no supply pin")
    problems += [f"supply {name} is in the released abstract only" for name in sorted(supplies - built_supplies)]
    problems += [f"supply {name} is not in the released abstract" for name in sorted(built_supplies - supplies)]
    straps = []
    for name in sorted(supplies & built_supplies):
        mine, theirs = built.pins[name], released.pins[name]
        for field in ("direction", "use", "shape"):
            if mine[field] != theirs[field]:
                problems.append(f"{name}: {field} {mine[field] or 'none'}, released {theirs[field] or 'none'}")
        moved = sorted(set(mine["rects"]) ^ set(theirs["rects"]))
        if moved or len(mine["rects"]) != len(theirs["rects"]):
            problems.append(f"{name}: {len(mine['rects'])} shapes, released {len(theirs['rects'])}, "
                            f"{len(moved)} not in both, such as {describe(moved[:1])}")
        layer_names = sorted({layer for layer, _, _ in theirs["rects"]})
        straps.append(f"{name} {len(theirs['rects'])} shapes on {' and '.join(layer_names)}")
    checks.judge("supply pins", problems, ", ".join(straps) + ", as released")
    return checks


def move_pin(path, name, dx, dy, out):
    """A copy of an abstract with every shape of one pin moved."""
    with open(path) as handle:
        lines = handle.readlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;\n"
            moved += 1
    if not moved:
        raise SystemExit(f"lef-compare: {path}: no shape of pin {name}")
    with open(out, "w") as handle:
        handle.writelines(lines)
    say(f"wrote {out} with {moved} shapes of {name} moved by {dx:g}, {dy:g} um")


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract's outline and pins with the released one.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--released", help="released abstract that it must match")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"), help="write a copy with one pin moved, in um")
    parser.add_argument("--out", help="where --move writes its copy")
    args = parser.parse_args()

    if args.move:
        if not args.out:
            parser.error("--move needs --out")
        move_pin(args.lef, args.move[0], float(args.move[1]), float(args.move[2]), args.out)
        return 0
    if not args.released:
        parser.error("give --released, or --move")

    say(f"reading {args.released}")
    released = Abstract(args.released)
    say(f"reading {args.lef}")
    built = Abstract(args.lef)
    say(f"{built.path}: {len(built.pins)} pins, released {len(released.pins)}")
    checks = compare(released, built)
    say(f"{checks.passed} passed, {checks.failed} failed")
    say("PASS" if checks.failed == 0 else "FAIL")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
