#!/usr/bin/env python3
"""Hold a placed Amla-BVH layout to its floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

NORTH_SLOTS = (
    ("tri0", ("valid", "ready", "last", "tag", "id", "data")),
    ("node", ("valid", "ready", "addr", "data")),
    ("tri1", ("valid", "ready", "last", "tag", "id", "data")),
)
WEST_PREFIXES = ("s_axi_", "irq", "scan_")
SOUTH_PORTS = ("clk", "rst_n")
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
REPEATERS = ("BUF", "INV", "CKINV", "HB")
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                macros[name]["pins"][pin]["rects"].append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_sections(path):
    text = open(path).read()
    header, sections = {}, {}
    for match in re.finditer(r"^(DIEAREA|UNITS DISTANCE MICRONS)\s+(.*?);", text, re.M):
        header[match.group(1)] = match.group(2)
    header["tracks"] = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)
    header["rows"] = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    return header, sections


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, macros):
        header, sections = def_sections(path)
        self.dbu = float(header["UNITS DISTANCE MICRONS"])
        self.tracks = {(layer, axis): (int(start), int(step)) for axis, start, step, layer in header["tracks"]}
        numbers = [int(value) for value in re.findall(r"-?\d+", header["DIEAREA"])]
        self.die = tuple(value / self.dbu for value in (numbers[0], numbers[1], numbers[2], numbers[3]))

        self.components = {}
        for words in sections.get("COMPONENTS", []):
            name, master = unescape(words[1]), words[2]
            x = y = None
            orientation = "N"
            status = ""
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu
                    orientation = words[index + 5]
            self.components[name] = {"master": master, "x": x, "y": y, "orientation": orientation, "status": status}

        self.pins = {}
        for words in sections.get("PINS", []):
            name = unescape(words[1])
            pin = {"use": "SIGNAL", "layers": [], "x": None, "y": None, "direction": ""}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"], pin["y"] = int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu
            self.pins[name] = pin

        self.blockages = []
        for words in sections.get("BLOCKAGES", []):
            if words[1] != "PLACEMENT":
                continue
            numbers = [int(word) / self.dbu for word in words if re.fullmatch(r"-?\d+", word)]
            kind = "soft" if "SOFT" in words else ("partial" if "PARTIAL" in words else "hard")
            if "PARTIAL" in words:
                numbers = numbers[1:]
            self.blockages.append((kind, tuple(numbers[:4])))

        self.supply_layers = defaultdict(set)
        for words in sections.get("SPECIALNETS", []):
            name = words[1]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    shape = words[index + 5] if index + 5 < len(words) and words[index + 4] == "SHAPE" else ""
                    self.supply_layers[name].add((words[index + 1], shape))

        self.nets = {}
        self.net_of = {}
        self.signal_layers = set()
        for words in sections.get("NETS", []):
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.signal_layers.add(words[index + 1])
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name

        core = [math.inf, math.inf, -math.inf, -math.inf]
        row_ys = sorted({int(row[1]) / self.dbu for row in header["rows"]})
        row_height = min((b - a for a, b in zip(row_ys, row_ys[1:]) if b > a), default=0.0)
        for x, y, count_x, count_y, step_x, step_y in header["rows"]:
            x, y = int(x) / self.dbu, int(y) / self.dbu
            width = int(count_x) * int(step_x) / self.dbu
            core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + row_height)]
        self.macros = {}
        for name, component in self.components.items():
            master = macros.get(component["master"])
            if master and master["class"] == "BLOCK":
                self.macros[name] = component
                core[0] = min(core[0], component["x"])
                core[1] = min(core[1], component["y"])
        self.core = tuple(core)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def bus_bits(names, base):
    bits = []
    for name in names:
        if name == base:
            bits.append((-1, name))
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def utilization(layout, macros, count_cell):
    cells = 0.0
    for name, component in layout.components.items():
        master = macros.get(component["master"])
        if master is None:
            continue
        if master["class"] == "BLOCK" or count_cell(name, component["master"]):
            width, height = master["size"]
            cells += width * height
    return 100.0 * cells / area(layout.core)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="design after the floorplan, for the starting utilization")
    parser.add_argument("--repair-limit", type=float,
                        help="highest starting utilization that a repair of the frozen RTL may reach in the frozen "
                             "outline (default: the target plus 1 %%)")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory views")
    arguments = parser.parse_args()

    checks = Checks()
    settings = read_config(arguments.config)
    macros = read_lefs(arguments.lef)
    print(f"Reading {arguments.placed}", flush=True)
    layout = Layout(arguments.placed, macros)
    core = layout.core
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline
    die = layout.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    target_aspect = float(settings.get("OUTLINE_ASPECT", "2.5"))
    checks.report("outline", abs(aspect - target_aspect) <= 0.02 * target_aspect and die_width > die_height,
                  f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, long edge "
                  f"{'north' if die_width > die_height else 'west'}; core {core_width:.2f} x {core_height:.2f} um "
                  f"(target {target_aspect}:1, long edge north)")

    # Utilization
    target = float(settings.get("OUTLINE_UTILIZATION", "62"))
    if arguments.floorplan_def:
        print(f"Reading {arguments.floorplan_def}", flush=True)
        floorplan = Layout(arguments.floorplan_def, macros)
        start = utilization(floorplan, macros, lambda name, master: macros[master]["class"] == "CORE"
                            and not name.startswith("scan_tie_") and not master.startswith("TAPCELL"))
        high = arguments.repair_limit if arguments.repair_limit is not None else target + 1.0
        checks.report("starting utilization", target - 1.0 <= start <= high,
                      f"{start:.2f} % of the core for the scan netlist and memories (target {target:.0f} %, "
                      f"allowed {target - 1:.0f} to {high:.0f} %)")
    placed = utilization(layout, macros, lambda name, master: macros[master]["class"] in ("CORE", "CORE WELLTAP"))
    checks.report("placed utilization", target - 1.0 <= placed <= target + 8.0,
                  f"{placed:.2f} % with port buffers, taps and repair (allowed {target - 1:.0f} to {target + 8:.0f} %)")

    # Keep-outs
    band = [box for kind, box in layout.blockages if kind == "soft" and abs(box[3] - core[3]) < 0.01
            and box[0] <= core[0] + 0.01 and box[2] >= core[2] - 0.01]
    band_depth = band[0][3] - band[0][1] if band else 0.0
    checks.report("north band", bool(band) and band_depth >= 2.0,
                  f"soft blockage {band_depth:.2f} um deep across the north edge" if band else "no blockage under the north pins")

    # Macros
    bad_orientation = [name for name, component in layout.macros.items()
                       if component["orientation"] not in MACRO_ORIENTATIONS]
    checks.report("macro orientation", not bad_orientation and bool(layout.macros),
                  f"{len(layout.macros)} macros in R0 or MY" if not bad_orientation else
                  f"{len(bad_orientation)} not in R0 or MY, such as {bad_orientation[0]} in "
                  f"{ORIENTATION_NAMES.get(layout.macros[bad_orientation[0]]['orientation'])}")

    channel = float(settings.get("MACRO_CHANNEL", "8")) / 2.0
    boxes = {}
    for name, component in layout.macros.items():
        width, height = macros[component["master"]]["size"]
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    blocked = []
    unguarded = []
    for name, component in layout.macros.items():
        master = macros[component["master"]]
        width, height = master["size"]
        signal_x = [rect[1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        pins_west = signal_x and max(signal_x) < width / 2.0
        if component["orientation"] in ("FN", "S"):
            pins_west = not pins_west
        box = boxes[name]
        if pins_west:
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        outside = front[0] < core[0] - 0.01 or front[2] > core[2] + 0.01
        crowded = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        if outside or crowded:
            blocked.append(f"{name} faces {'the core edge' if outside else crowded[0]}")
        if not any(kind == "soft" and overlaps(front, box) for kind, box in layout.blockages):
            unguarded.append(name)
    # Horizontal pins on their tracks: R0 and MY keep the pins' heights
    off_track = []
    for name, component in layout.macros.items():
        master = macros[component["master"]]
        for pin_name, pin in master["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, x0, y0, x1, y1 in pin["rects"]:
                track = layout.tracks.get((layer, "Y"))
                if track is None:
                    continue
                centre = round((component["y"] + (y0 + y1) / 2.0) * layout.dbu)
                if (centre - track[0]) % track[1] != 0:
                    off_track.append(f"{name}/{pin_name}")
    checks.report("macro pins on track", not off_track and bool(layout.macros),
                  "every horizontal signal pin of every memory lies on a track of its layer" if not off_track
                  else f"{len(off_track)} pins off track, such as {off_track[0]}")
    checks.report("macro pins face logic", not blocked,
                  f"every pin edge faces a channel of at least {channel:.1f} um" if not blocked else
                  f"{len(blocked)} blocked, such as {blocked[0]}")
    checks.report("macro channels", not unguarded,
                  f"a soft blockage lies in front of every pin edge" if not unguarded else
                  f"{len(unguarded)} pin edges without one, such as {unguarded[0]}")

    # Pin sides and the north order
    sides = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        sides[name] = min(distances, key=distances.get)

    def expected_side(name):
        if any(name.startswith(slot + "_") for slot, _ in NORTH_SLOTS):
            return "north"
        if name.startswith(WEST_PREFIXES):
            return "west"
        if name in SOUTH_PORTS:
            return "south"
        return "none"

    wrong = [f"{name} on the {side} edge" for name, side in sorted(sides.items()) if side != expected_side(name)]
    checks.report("pin sides", not wrong and bool(sides),
                  f"{len(sides)} pins: triangle and node ports north, AXI, interrupt and scan west, clock and reset south"
                  if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")

    middle = (die[0] + die[2]) / 2.0
    far = [name for name in SOUTH_PORTS if name in layout.pins and abs(layout.pins[name]["x"] - middle) > 0.05 * (die[2] - die[0])]
    checks.report("clock pins", not far, "clk and rst_n within 5 % of the middle of the south edge" if not far else
                  f"{far[0]} is {layout.pins[far[0]]['x']:.1f} um from the west edge")

    names = list(layout.pins)
    expected = []
    for slot, fields in NORTH_SLOTS:
        for field in fields:
            expected += bus_bits(names, f"{slot}_{field}")
    north = sorted((layout.pins[name]["x"], name) for name, side in sides.items() if side == "north")
    actual = [name for _, name in north]
    first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    order_ok = actual == expected and len(actual) > 0
    checks.report("north pin order", order_ok,
                  f"{len(actual)} pins west to east in the port stack's order" if order_ok else
                  (f"position {first}: {actual[first]} where {expected[first]} belongs" if first is not None else
                   f"{len(actual)} pins for {len(expected)} ports"))

    north_layers = {layer for name in actual for layer in layout.pins[name]["layers"]}
    checks.report("north pin layers", north_layers <= {"M5", "M7"} and bool(north_layers),
                  f"on {', '.join(sorted(north_layers))}")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    high_pins = sorted({layer for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
                        for layer in pin["layers"] if level(layer) > 7})
    high_wires = sorted(layer for layer in layout.signal_layers if level(layer) > 7)
    checks.report("signal layers", top == "M7" and not high_pins and not high_wires,
                  f"MAX_ROUTING_LAYER {top}, signal pins and wires on M1 to M7" if top == "M7" and not high_pins
                  and not high_wires else f"MAX_ROUTING_LAYER {top}, above M7: {high_pins + high_wires}")

    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in layout.supply_layers.get(net, set())}
        rails = {layer for layer, shape in layout.supply_layers.get(net, set()) if shape == "FOLLOWPIN"}
        ok = {"M8", "M9"} <= layers and {"M1", "M2"} <= rails
        checks.report(f"{net} grid", ok, f"rails on {', '.join(sorted(rails)) or 'none'}, "
                      f"straps on {', '.join(sorted(layer for layer in layers if level(layer) >= 8)) or 'none'}")

    # Threshold flavours
    cells = [component["master"] for component in layout.components.values()
             if component["master"] in macros and macros[component["master"]]["class"] == "CORE"]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    checks.report("SLVT share", share <= 25.0, f"{slvt} of {len(cells)} cells, {share:.1f} % (at most 25 %)")

    # Scan chains
    check_chains(layout, settings, checks)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def clock_root(layout, instance, pin="CLK"):
    """Clock port that an instance's clock pin traces back to, through buffers and clock gates."""
    net = layout.net_of.get((instance, pin))
    for _ in range(64):
        if net is None:
            return None
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                return pin
        driver = next(((component, pin) for component, pin in layout.nets[net]
                       if component in layout.components and pin in ("Y", "GCLK")), None)
        if driver is None:
            return None
        component, pin = driver
        net = layout.net_of.get((component, "CLK" if pin == "GCLK" else "A"))
    return None


def check_chains(layout, settings, checks):
    scan_master = settings.get("SCAN_FLOP_MASTER", "SDFHx1_ASAP7_75t_L")
    flops = {name for name, component in layout.components.items() if component["master"] == scan_master}
    plain = [name for name, component in layout.components.items() if component["master"].startswith("DFFHQN")]
    checks.report("scan flops", bool(flops) and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops left")

    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            loads[net].append((component, pin))

    def follow(net, seen):
        """Scan inputs reached from a net, through buffers and inverters."""
        reached = []
        for component, pin in loads.get(net, []):
            if component in flops and pin == "SI":
                reached.append(component)
            elif component in layout.components and pin == "A" and component not in seen:
                master = layout.components[component]["master"]
                if master.startswith(REPEATERS):
                    seen.add(component)
                    reached += follow(layout.net_of.get((component, "Y")), seen)
        return reached

    def reaches_port(net, seen):
        for component, pin in loads.get(net, []):
            if component == "PIN" and pin.startswith("scan_out["):
                return pin
            if component in layout.components and pin == "A" and component not in seen:
                if layout.components[component]["master"].startswith(REPEATERS):
                    seen.add(component)
                    port = reaches_port(layout.net_of.get((component, "Y")), seen)
                    if port:
                        return port
        return None

    chains = []
    problems = []
    in_chain = set()
    ports = sorted((name for name in layout.pins if name.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    for port in ports:
        net = layout.net_of.get(("PIN", port))
        length = 0
        domains = set()
        current = follow(net, set()) if net else []
        end = None
        while len(current) == 1:
            flop = current[0]
            if flop in in_chain:
                problems.append(f"{flop} is in two chains")
                break
            in_chain.add(flop)
            length += 1
            domains.add(clock_root(layout, flop))
            out_net = layout.net_of.get((flop, "QN"))
            end = reaches_port(out_net, set()) if out_net else None
            current = follow(out_net, set()) if out_net else []
        if len(current) > 1:
            problems.append(f"{port} branches to {len(current)} scan inputs")
        if end is None:
            problems.append(f"{port} reaches no scan output")
        chains.append((port, length, domains))

    expected = int(settings.get("SCAN_CHAINS", "16"))
    missing = len(flops - in_chain)
    checks.report("scan chains", len(chains) == expected and not problems and missing == 0,
                  f"{len(chains)} chains through all {len(in_chain)} scan flops" if not problems and missing == 0
                  else (problems[0] if problems else f"{missing} scan flops in no chain"))

    mixed = [port for port, _, domains in chains if len(domains) != 1 or None in domains]
    checks.report("chain clock domains", not mixed and bool(chains),
                  "each chain stays in one clock domain" if not mixed else f"{mixed[0]} mixes clock domains")

    by_domain = defaultdict(list)
    for port, length, domains in chains:
        if len(domains) == 1:
            by_domain[next(iter(domains))].append(length)
    spread = {domain: (min(lengths), max(lengths)) for domain, lengths in by_domain.items()}
    uneven = [domain for domain, (low, high) in spread.items() if high - low > max(2, 0.02 * high)]
    checks.report("chain balance", not uneven and bool(spread),
                  "; ".join(f"{domain}: {len(by_domain[domain])} chains of {low} to {high}"
                            for domain, (low, high) in sorted(spread.items(), key=lambda item: str(item[0]))))

    # The enable tree may pair inverters, so each scan enable must be reached
    # through an even number of them.
    se_net = layout.net_of.get(("PIN", "scan_en"))
    enabled = set()
    inverted = set()
    stack = [(se_net, False)] if se_net else []
    seen = set()
    while stack:
        net, inverting = stack.pop()
        for component, pin in loads.get(net, []):
            if component in flops and pin == "SE":
                (inverted if inverting else enabled).add(component)
            elif component in layout.components and pin == "A" and component not in seen:
                master = layout.components[component]["master"]
                if master.startswith(REPEATERS):
                    seen.add(component)
                    stack.append((layout.net_of.get((component, "Y")), inverting != ("INV" in master)))
    checks.report("scan enable", len(enabled) == len(flops) and not inverted and bool(flops),
                  f"reaches {len(enabled)} of {len(flops)} scan enables through {len(seen)} buffers and inverters"
                  + (f", {len(inverted)} inverted" if inverted else ""))


if __name__ == "__main__":
    sys.exit(main())
