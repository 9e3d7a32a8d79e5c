#!/usr/bin/env python3
"""Floorplan check of the dual-lane top over both levels."""

import argparse
import os
import re
import sys
import tomllib

from check_floorplan import ORIENTATION_NAMES, Checks, Layout, bus_bits, clock_root, overlaps, read_config, read_lefs
from pin_order import read_pins, read_stack_order
from scan_sim import OUTPUT_PINS, block_chains, check_structure, plain, read_chain_list

LANE_MASTER = "amla_lane"
LANE_ORIENTATIONS = {0: "N", 1: "FN"}
EDGE_LAYERS = {"north": {"M5"}, "west": {"M4", "M6"}, "south": {"M5"}}
CLOCK_PORTS = ("clk", "rst_n")
CLOCK_SPAN = 1000
LANE_CHAINS = 7
LANE_FIRST_CHAIN = {0: 0, 1: 7}
TOP_CHAINS = {14: "clk", 15: "s_axi_aclk"}
COUNTED_SECTIONS = ("COMPONENTS", "PINS", "NETS")
SETTINGS = ("TOP_ASPECT", "TOP_LANE_HALO", "TOP_SITE_WIDTH", "TOP_ROW_HEIGHT", "TOP_MIDDLE_ROWS_MIN", "TOP_CHANNEL_MIN",
            "TOP_BAND_DEPTH_MIN", "TOP_PORT_REGISTER_DEPTH", "TOP_WEST_PIN_PITCH", "MAX_ROUTING_LAYER")
ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")
STRIPE = re.compile(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


class InputError(Exception):
    pass


def nm(value):
    return round(value * 1000)


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def on_grid(value, start, step):
    return (value - start) % step == 0


def read_vias(tech_lef, def_path):
    """Metal layers of each via that a route can name."""
    vias = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"] and re.fullmatch(r"M\d+|Pad", words[1]):
            vias[name].add(words[1])
        elif name and words == ["END", name]:
            name = None
    inside = False
    for line in open(def_path):
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif inside and words[:1] == ["-"]:
            vias[words[1]] = {word for word in words if re.fullmatch(r"M\d+|Pad", word)}
    return vias


def read_routes(path, vias):
    """Declared section counts, the layers of signal and supply routes, and the M9 stripes of each supply net."""
    declared = {}
    signal = {}
    supply = {}
    stripes = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) >= 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("NETS", "SPECIALNETS"):
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
            layers = signal if section == "NETS" else supply
            for index, word in enumerate(words):
                if word in ROUTE_WORDS and index + 1 < len(words):
                    found = {words[index + 1]}
                elif word in vias:
                    found = vias[word]
                else:
                    continue
                for layer in found:
                    entry = layers.setdefault(layer, [0, net, None])
                    if entry[2] != net:
                        entry[0] += 1
                        entry[2] = net
            if section == "SPECIALNETS":
                for match in STRIPE.finditer(line):
                    x0, y0, x1, y1 = match.groups()
                    stripes.setdefault(net, []).append((int(x0), int(y0), int(y1 if y1 != "*" else y0)))
    return declared, signal, supply, stripes


def read_layout(path, macros):
    """A DEF as the released floorplan check reads it."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    print(f"Reading {path}", flush=True)
    try:
        layout = Layout(path, macros)
    except (KeyError, AttributeError, IndexError, ValueError, TypeError) as error:
        raise InputError(f"{path} cannot be read ({error})")
    return layout


def check_sections(path, layout, declared):
    parsed = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "NETS": len(layout.nets)}
    for section in COUNTED_SECTIONS:
        if section not in declared or declared[section] == 0 or parsed[section] != declared[section]:
            raise InputError(f"{path}: {section} declares {declared.get(section, 'nothing')}, "
                             f"{parsed[section]} read")


def read_outline(path):
    """Figures of the floorplan step's outline report."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    patterns = {
        "lane": r"^lane: ([\d.]+) x ([\d.]+) um",
        "lanes": r"^lanes: west at ([\d.]+) (\S+), east at ([\d.]+) (\S+), both at y ([\d.]+)",
        "middle": r"^middle region: ([\d.]+) um",
        "channels": r"^south channel: ([\d.]+) um, north band: ([\d.]+) um",
        "die": r"^die: ([\d.]+) x ([\d.]+) um",
        "core": r"^core: ([\d.]+) x ([\d.]+) um",
        "aspect": r"^aspect: die ([\d.]+)",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise InputError(f"{path} has no '{name}' line")
        figures[name] = match.groups()
    return figures


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        count = sum(1 for line in handle if line.startswith("chain "))
    try:
        chains, problems = read_chain_list(path, count)
    except SystemExit as error:
        raise InputError(str(error))
    problems = [problem for problem in problems if not problem.startswith("chains [")]
    if not chains or problems:
        raise InputError(f"{path}: " + (problems[0] if problems else "no chains"))
    return chains


def connectivity(layout, blocks):
    """Instances, net drivers and port aliases of a DEF, in the form the scan simulation's tracer takes."""
    instances = {name: (component["master"], {}) for name, component in layout.components.items()}
    drivers = {}
    aliases = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if pin != net and layout.pins.get(pin, {}).get("direction") == "INPUT":
                    aliases[net] = pin
                elif pin != net:
                    aliases[pin] = net
                continue
            if component not in instances:
                continue
            master, pins = instances[component]
            pins[pin] = net
            if pin in OUTPUT_PINS or (master in blocks and pin.startswith("scan_out[")):
                drivers[net] = (component, pin)
    return instances, drivers, aliases


def lane_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="top after the floorplan step")
    parser.add_argument("--routed-def", required=True, help="routed top")
    parser.add_argument("--outline", required=True, help="outline report of the top's floorplan step")
    parser.add_argument("--chains", required=True, help="chain list of the top's own flops")
    parser.add_argument("--lane-lef", required=True, help="lane abstract as the top reads it")
    parser.add_argument("--lane-def", required=True, help="routed lane")
    parser.add_argument("--lane-chains", required=True, help="chain list of the lane")
    parser.add_argument("--config", default="flow/top/config.mk", help="top flow settings")
    parser.add_argument("--lane-config", default="flow/lane/config.mk", help="lane flow settings")
    parser.add_argument("--limits", default="signoff/amla_bvh_dual.limits.toml", help="top sign-off limits")
    parser.add_argument("--lane-limits", default="signoff/amla_lane.limits.toml", help="lane sign-off limits")
    parser.add_argument("--interface", default="doc/interface.rst", help="interface document with the pin order")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and memory views")
    arguments = parser.parse_args()

    checks = Checks()
    print(f"check_top_floorplan: {arguments.floorplan_def}", flush=True)
    try:
        inputs = read_inputs(arguments)
    except (InputError, KeyError, tomllib.TOMLDecodeError) as error:
        checks.report("inputs", False, str(error) if isinstance(error, InputError) else f"cannot read: {error!r}")
        print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
        return 1
    checks.report("inputs", True, inputs["summary"])

    check_outline(checks, inputs)
    check_lanes(checks, inputs)
    check_pins(checks, inputs)
    check_keepouts(checks, inputs)
    check_chains(checks, inputs)
    check_layers(checks, inputs)
    print("lane floorplan: held to its own rules by scripts/check_lane_floorplan.py (make lane-check-floorplan)",
          flush=True)

    print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
    return 1 if checks.failed else 0


def read_inputs(arguments):
    files = [arguments.floorplan_def, arguments.routed_def, arguments.outline, arguments.chains, arguments.lane_lef,
             arguments.lane_def, arguments.lane_chains, arguments.config, arguments.lane_config, arguments.limits,
             arguments.lane_limits, arguments.interface] + arguments.lef
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")

    inputs = {"settings": read_config(arguments.config), "lane_settings": read_config(arguments.lane_config)}
    absent = [name for name in SETTINGS if name not in inputs["settings"]]
    if absent:
        raise InputError(f"{arguments.config} does not set {', '.join(absent)}")
    inputs["limits"] = tomllib.load(open(arguments.limits, "rb"))["routing"]
    inputs["lane_limits"] = tomllib.load(open(arguments.lane_limits, "rb"))["routing"]
    macros = read_lefs(arguments.lef + [arguments.lane_lef])
    if LANE_MASTER not in macros or not macros[LANE_MASTER]["pins"]:
        raise InputError(f"{arguments.lane_lef} has no {LANE_MASTER} with pins")
    inputs["macros"] = macros
    inputs["lane"] = macros[LANE_MASTER]
    try:
        inputs["stack"] = read_stack_order(arguments.interface)
    except SystemExit as error:
        raise InputError(str(error))
    inputs["outline"] = read_outline(arguments.outline)
    inputs["chains"] = read_chains(arguments.chains)
    inputs["lane_chains"] = read_chains(arguments.lane_chains)

    # Both top DEFs and the lane's, each held to its declared section counts
    for key, path in (("floorplan", arguments.floorplan_def), ("routed", arguments.routed_def),
                      ("lane_routed", arguments.lane_def)):
        layout = read_layout(path, macros)
        declared, signal, supply, stripes = read_routes(path, read_vias(arguments.lef[0], path))
        check_sections(path, layout, declared)
        inputs[key] = layout
        inputs[key + "_routes"] = {"signal": signal, "supply": supply, "stripes": stripes}

    # Pins as the pin order script reads them
    for key, path in (("pins", arguments.floorplan_def), ("routed_pins", arguments.routed_def)):
        try:
            pins, die = read_pins(path)
        except SystemExit as error:
            raise InputError(str(error))
        if not pins:
            raise InputError(f"{path}: no signal pins")
        inputs[key] = {pin["port"]: {"layer": pin["layer"], "box": tuple(nm(value) for value in pin["box"])}
                       for pin in pins}

    lanes = {}
    for name, component in inputs["floorplan"].components.items():
        if component["master"] == LANE_MASTER:
            lanes[lane_index(name)] = dict(component, name=name, x=nm(component["x"]), y=nm(component["y"]))
    if sorted(lanes) != [0, 1]:
        raise InputError(f"{arguments.floorplan_def}: lanes {sorted(lanes)} of {LANE_MASTER}, 0 and 1 expected")
    inputs["lanes"] = lanes
    width, height = (nm(value) for value in inputs["lane"]["size"])
    inputs["lane_size"] = (width, height)
    for index, lane in lanes.items():
        lane["box"] = (lane["x"], lane["y"], lane["x"] + width, lane["y"] + height)

    floorplan = inputs["floorplan"]
    inputs["die"] = tuple(nm(value) for value in floorplan.die)
    inputs["core"] = tuple(nm(value) for value in floorplan.core)
    inputs["summary"] = (f"{len(floorplan.pins)} pins and {len(floorplan.components)} components in the floorplan, "
                         f"{len(inputs['routed'].components)} components and {len(inputs['routed'].nets)} nets routed, "
                         f"{len(inputs['lane_routed'].nets)} nets in the lane, "
                         f"{len(inputs['chains'])} chains of the top and {len(inputs['lane_chains'])} of the lane listed")
    return inputs


def check_outline(checks, inputs):
    settings = inputs["settings"]
    x0, y0, x1, y1 = inputs["die"]
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["TOP_ASPECT"])
    # The die's height is the width over the aspect, rounded to the database unit.
    ok = width > height and abs(width - aspect * height) <= aspect
    checks.report("outline", ok, f"die {width / 1000:.3f} x {height / 1000:.3f} um, {width / height:.4f}:1, "
                  f"long edge {'north' if width > height else 'west'} (target {aspect}:1, long edge north)")

    # Report figures against the DEF
    figures = inputs["outline"]
    lanes = inputs["lanes"]
    lane_width, lane_height = inputs["lane_size"]
    core = inputs["core"]
    west, east = lanes[0], lanes[1]
    expected = {
        "lane": (lane_width, lane_height),
        "lanes": (west["x"], ORIENTATION_NAMES.get(west["orientation"]), east["x"],
                  ORIENTATION_NAMES.get(east["orientation"]), west["y"]),
        "middle": (east["x"] - west["x"] - lane_width,),
        "channels": (west["y"] - core[1], core[3] - west["y"] - lane_height),
        "die": (width, height),
        "core": (core[2] - core[0], core[3] - core[1]),
        "aspect": (f"{width / height:.3f}",),
    }
    differences = []
    for name, values in expected.items():
        for reported, value in zip(figures[name], values):
            shown = f"{value / 1000:.3f}" if isinstance(value, int) else value
            if reported != shown:
                differences.append(f"{name} {reported} in the report, {shown} in the DEF")
    checks.report("outline report", not differences,
                  f"{len(expected)} lines of the outline report agree with the DEF" if not differences else
                  f"{len(differences)} differ, such as {differences[0]}")


def check_lanes(checks, inputs):
    settings = inputs["settings"]
    lanes = inputs["lanes"]
    width, height = inputs["lane_size"]
    core = inputs["core"]
    die = inputs["die"]
    floorplan = inputs["floorplan"]
    halo = nm(float(settings["TOP_LANE_HALO"]))
    site = nm(float(settings["TOP_SITE_WIDTH"]))
    row = nm(float(settings["TOP_ROW_HEIGHT"]))

    # Orientation
    wrong = [f"lane {index} in {ORIENTATION_NAMES.get(lane['orientation'], lane['orientation'])}"
             for index, lane in sorted(lanes.items()) if lane["orientation"] != LANE_ORIENTATIONS[index]]
    checks.report("lane orientation", not wrong, "lane 0 in R0, lane 1 in MY" if not wrong else ", ".join(wrong))

    # Places
    west, east = lanes[0], lanes[1]
    problems = []
    if not west["box"][2] < east["box"][0]:
        problems.append("lane 0 is not west of lane 1")
    if west["y"] != east["y"]:
        problems.append(f"lane 0 at y {west['y'] / 1000:.3f}, lane 1 at y {east['y'] / 1000:.3f}")
    for index, lane in sorted(lanes.items()):
        if not on_grid(lane["x"], core[0], site) or not on_grid(lane["y"], core[1], row):
            problems.append(f"lane {index} off the site and row grid")
        box = lane["box"]
        if box[0] - halo < core[0] or box[1] - halo < core[1] or box[2] + halo > core[2] or box[3] + halo > core[3]:
            problems.append(f"lane {index} with its halo is not inside the core")
    checks.report("lane positions", not problems,
                  f"lane 0 at ({west['x'] / 1000:.3f}, {west['y'] / 1000:.3f}), lane 1 at "
                  f"({east['x'] / 1000:.3f}, {east['y'] / 1000:.3f}) um, on the site and row grid"
                  if not problems else "; ".join(problems))

    # Middle region, south channel and north band
    middle = east["x"] - west["box"][2]
    middle_rows = middle - 2 * halo
    centre_offset = (west["box"][2] + east["x"]) - (die[0] + die[2])
    channel = west["y"] - halo - core[1]
    band = core[3] - west["box"][3]
    band_min = nm(float(settings["TOP_BAND_DEPTH_MIN"])) + nm(float(settings["TOP_PORT_REGISTER_DEPTH"]))
    ok = (middle_rows >= nm(float(settings["TOP_MIDDLE_ROWS_MIN"])) and centre_offset == 0
          and channel >= nm(float(settings["TOP_CHANNEL_MIN"])) and band >= band_min)
    checks.report("regions", ok,
                  f"middle region {middle / 1000:.3f} um ({middle_rows / 1000:.3f} of rows, at least "
                  f"{settings['TOP_MIDDLE_ROWS_MIN']}) {'on' if centre_offset == 0 else 'off'} the die's centre line "
                  f"by {centre_offset / 2000:.3f} um, south channel {channel / 1000:.3f} um of rows (at least "
                  f"{settings['TOP_CHANNEL_MIN']}), north band {band / 1000:.3f} um (at least {band_min / 1000:.3f})")

    # North pins of both copies on the top's M5 tracks
    lane = inputs["lane"]
    tracks = floorplan.tracks

    def placed_x(lane_copy, x):
        return lane_copy["x"] + width - x if lane_copy["orientation"] == "FN" else lane_copy["x"] + x

    north = [(name, rect) for name, pin in lane["pins"].items() if name.startswith("tri_") for rect in pin["rects"]]
    off = []
    counted = 0
    for index, lane_copy in sorted(lanes.items()):
        for name, (layer, x0, y0, x1, y1) in north:
            track = tracks.get((layer, "X"))
            centre = placed_x(lane_copy, nm((x0 + x1) / 2))
            counted += 1
            if layer != "M5" or track is None or not on_grid(centre, *track):
                off.append(f"lane {index} {name} at {centre / 1000:.3f} um on {layer}")
    m5 = tracks.get(("M5", "X"), (0, 0))
    checks.report("lane north pin tracks", bool(north) and not off,
                  f"{counted} triangle pins of both lanes on the top's M5 tracks "
                  f"(offset {m5[0] / 1000:.3f}, pitch {m5[1] / 1000:.3f} um)" if north and not off else
                  f"{len(off)} of {counted} off the top's M5 tracks, such as {off[0]}" if off else
                  "the lane has no triangle pins")

    # Side pins on the top's horizontal tracks
    side = [(name, rect) for name, pin in lane["pins"].items() if not name.startswith("tri_")
            and pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]
    off = []
    for index, lane_copy in sorted(lanes.items()):
        for name, (layer, x0, y0, x1, y1) in side:
            track = tracks.get((layer, "Y"))
            centre = lane_copy["y"] + nm((y0 + y1) / 2)
            if track is None or not on_grid(centre, *track):
                off.append(f"lane {index} {name} at y {centre / 1000:.3f} um on {layer}")
    checks.report("lane side pin tracks", bool(side) and not off,
                  f"{2 * len(side)} side pins of both lanes on the top's tracks of their layers"
                  if side and not off else f"{len(off)} of {2 * len(side)} off track, such as {off[0]}" if off else
                  "the lane has no side pins")

    # M9 straps of both copies on the top's own straps of the same net
    # The top's straps are the grid's pieces clear of the lanes, since the
    # straps laid on the lanes' pins match them by construction.
    stripes = inputs["floorplan_routes"]["stripes"]
    own = {}
    for net, pieces in stripes.items():
        own[net] = {x for x, y0, y1 in pieces
                    if not any(box[0] < x < box[2] and y0 < box[3] and box[1] < y1
                               for box in (lane_copy["box"] for lane_copy in lanes.values()))}
    off = []
    counts = []
    for index, lane_copy in sorted(lanes.items()):
        count = 0
        for net, pin in lane["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            for layer, x0, y0, x1, y1 in pin["rects"]:
                if layer != "M9":
                    continue
                count += 1
                centre = placed_x(lane_copy, nm((x0 + x1) / 2))
                if centre not in own.get(net, set()):
                    off.append(f"lane {index} {net} at {centre / 1000:.3f} um")
        counts.append(count)
    checks.report("lane straps", all(counts) and not off and all(own.values()) and bool(own),
                  f"{counts[0]} and {counts[1]} M9 straps of lanes 0 and 1, each on a top strap of its net"
                  if all(counts) and not off else
                  f"{len(off)} of {sum(counts)} off the top's straps of their net, such as {off[0]}" if off else
                  "no M9 supply straps on the lane or the top")


def check_pins(checks, inputs):
    pins = inputs["pins"]
    die = inputs["die"]
    core = inputs["core"]
    settings = inputs["settings"]
    stack = inputs["stack"]
    tracks = inputs["floorplan"].tracks

    # Sides and groups
    def side_of(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
        return min(distances, key=distances.get)

    sides = {name: side_of(pin["box"]) for name, pin in pins.items()}
    names = list(pins)
    expected = {}
    for edge in ("north", "west", "south"):
        if edge not in stack:
            checks.report("pin sides", False, f"the interface document gives no {edge} edge")
            return
        expected[edge] = [bit for port in stack[edge]["ports"] for bit in bus_bits(names, port)]
    edge_of = {name: edge for edge, group in expected.items() for name in group}
    wrong = [f"{name} on the {side} edge" for name, side in sorted(sides.items()) if edge_of.get(name) != side]
    missing = [name for name in edge_of if name not in pins]
    counts = ", ".join(f"{sum(1 for side in sides.values() if side == edge)} {edge}" for edge in expected)
    checks.report("pin sides", not wrong and not missing and bool(pins),
                  f"{len(pins)} signal pins: {counts}, none elsewhere" if not wrong and not missing else
                  f"{len(wrong)} on another edge, such as {wrong[0]}" if wrong else f"{missing[0]} has no pin")

    # North edge in the port stack's order
    north = sorted((name for name, side in sides.items() if side == "north"),
                   key=lambda name: pins[name]["box"][0])
    first = next((index for index, (a, b) in enumerate(zip(north, expected["north"])) if a != b), None)
    ok = north == expected["north"] and bool(north)
    checks.report("north pin order", ok,
                  f"{len(north)} pins west to east in the L2 port stack's order" if ok else
                  f"position {first + 1}: {north[first]} where {expected['north'][first]} belongs"
                  if first is not None else f"{len(north)} pins for {len(expected['north'])} ports")

    # West edge at its south end, north to south in the table's order
    west = sorted((name for name, side in sides.items() if side == "west"), key=lambda name: -pins[name]["box"][1])
    top = core[1] + len(expected["west"]) * nm(float(settings["TOP_WEST_PIN_PITCH"]))
    low = min((pins[name]["box"][1] for name in west), default=0)
    high = max((pins[name]["box"][3] for name in west), default=0)
    ok = west == expected["west"] and bool(west) and low >= core[1] and high <= top
    checks.report("west pins", ok,
                  f"{len(west)} AXI4-Lite, interrupt and scan pins north to south in the table's order, from "
                  f"{low / 1000:.3f} to {high / 1000:.3f} um (south end, {core[1] / 1000:.3f} to {top / 1000:.3f})"
                  if ok else f"{len(west)} pins from {low / 1000:.3f} to {high / 1000:.3f} um against "
                  f"{core[1] / 1000:.3f} to {top / 1000:.3f}" + ("" if west == expected["west"] else ", out of order"))

    # Clock and reset at the middle of the south edge
    centre = (die[0] + die[2]) / 2
    placed = {name: (pins[name]["box"][0] + pins[name]["box"][2]) / 2 for name in CLOCK_PORTS if name in pins}
    far = [name for name in CLOCK_PORTS if name not in placed or abs(placed[name] - centre) > CLOCK_SPAN
           or sides.get(name) != "south"]
    checks.report("clock pins", not far,
                  ", ".join(f"{name} at {placed[name] / 1000:.3f} um" for name in CLOCK_PORTS) +
                  f" on the south edge, within {CLOCK_SPAN / 1000:.1f} um of the centre line at {centre / 1000:.3f} um"
                  if not far else f"{far[0]} is not on the south edge within {CLOCK_SPAN / 1000:.1f} um of "
                  f"{centre / 1000:.3f} um")

    # Layers of each edge
    wrong = [f"{name} on {pins[name]['layer']} ({side} edge)" for name, side in sorted(sides.items())
             if pins[name]["layer"] not in EDGE_LAYERS.get(side, set())]
    used = {side: sorted({pins[name]["layer"] for name in pins if sides[name] == side}) for side in EDGE_LAYERS}
    checks.report("pin layers", not wrong,
                  "; ".join(f"{side} on {', '.join(layers)}" for side, layers in used.items()) if not wrong else
                  f"{len(wrong)} on another layer, such as {wrong[0]}")

    # Inside the die, on tracks
    outside = [name for name, pin in sorted(pins.items()) if pin["box"][0] < die[0] or pin["box"][1] < die[1]
               or pin["box"][2] > die[2] or pin["box"][3] > die[3]]
    checks.report("pins inside die", not outside,
                  f"{len(pins)} pin shapes inside the die" if not outside else
                  f"{len(outside)} reach out of the die, such as {outside[0]}")
    off = []
    for name, pin in sorted(pins.items()):
        box = pin["box"]
        if sides[name] in ("north", "south"):
            track, position = tracks.get((pin["layer"], "X")), (box[0] + box[2]) // 2
        else:
            track, position = tracks.get((pin["layer"], "Y")), (box[1] + box[3]) // 2
        if track is None or not on_grid(position, *track):
            off.append(f"{name} at {position / 1000:.3f} um on {pin['layer']}")
    checks.report("pin tracks", not off, f"{len(pins)} pins on tracks of their layers" if not off else
                  f"{len(off)} off track, such as {off[0]}")

    # Routed top against its floorplan
    routed = inputs["routed"]
    changes = []
    if tuple(nm(value) for value in routed.die) != die:
        changes.append("the die")
    for index, lane in sorted(inputs["lanes"].items()):
        component = routed.components.get(lane["name"])
        if not component or (nm(component["x"]), nm(component["y"]), component["orientation"]) != \
                (lane["x"], lane["y"], lane["orientation"]):
            changes.append(f"lane {index}")
    moved = [name for name in pins if inputs["routed_pins"].get(name) != pins[name]]
    moved += [name for name in inputs["routed_pins"] if name not in pins]
    if moved:
        changes.append(f"{len(moved)} pins, such as {moved[0]}")
    checks.report("routed floorplan", not changes,
                  "the routed top keeps the die, both lanes and every pin of the floorplan" if not changes else
                  "the routed top moved " + ", ".join(changes))


def check_keepouts(checks, inputs):
    settings = inputs["settings"]
    halo = nm(float(settings["TOP_LANE_HALO"]))
    floorplan = inputs["floorplan"]
    macros = inputs["macros"]

    # Halos in the floorplan
    blockages = [tuple(nm(value) for value in box) for kind, box in floorplan.blockages]
    halos = {}
    missing = []
    for index, lane in sorted(inputs["lanes"].items()):
        box = lane["box"]
        halos[index] = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = [block for block in blockages if block[0] <= halos[index][0] and block[1] <= halos[index][1]
                   and block[2] >= halos[index][2] and block[3] >= halos[index][3]]
        if not covered:
            missing.append(f"lane {index}")
    checks.report("lane halos", not missing,
                  f"a placement blockage covers each lane and its {halo / 1000:.3f} um halo" if not missing else
                  f"no placement blockage over {' and '.join(missing)} with its {halo / 1000:.3f} um halo")

    # No cell of the top inside a lane, its halo or a hard blockage
    keepouts = [(f"lane {index} or its halo", box) for index, box in halos.items()]
    keepouts += [(f"the blockage at {box[0] / 1000:.3f} um", tuple(nm(value) for value in box))
                 for kind, box in floorplan.blockages if kind == "hard"]
    inside = []
    unknown = []
    cells = 0
    for name, component in inputs["routed"].components.items():
        master = macros.get(component["master"])
        if master is None:
            unknown.append(name)
            continue
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        cells += 1
        width, height = (nm(value) for value in master["size"])
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (nm(component["x"]), nm(component["y"]), nm(component["x"]) + width, nm(component["y"]) + height)
        for label, keepout in keepouts:
            if overlaps(box, keepout):
                inside.append(f"{name} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) in {label}")
    ok = cells > 0 and not inside and not unknown
    checks.report("lane keep-outs", ok,
                  f"none of the top's {cells} placed cells inside a lane, its halo or the strips beside it" if ok else
                  f"cells inside a keep-out: {len(inside)}, such as {inside[0]}" if inside else
                  f"{len(unknown)} components of no known view, such as {unknown[0]}" if unknown else "no cells")


def check_chains(checks, inputs):
    top = inputs["routed"]
    lane = inputs["lane_routed"]
    own = inputs["chains"]
    inner = inputs["lane_chains"]
    lanes = inputs["lanes"]

    # Stitching of both levels against their chain lists
    instances, drivers, aliases = connectivity(top, {LANE_MASTER})
    problems = check_structure(own, instances, drivers, aliases)
    through, block_problems = block_chains(inner, instances, drivers, aliases, LANE_MASTER, 16)
    problems += block_problems
    lane_instances, lane_drivers, lane_aliases = connectivity(lane, set())
    problems += [f"lane {problem}" for problem in check_structure(inner, lane_instances, lane_drivers, lane_aliases)]

    # Scan pins of each chain
    pins = {}
    for chain in own:
        pins[chain["index"]] = f"top on {chain['domain']}"
        if TOP_CHAINS.get(chain["index"]) != chain["domain"]:
            problems.append(f"chain {chain['index']} of the top is on {chain['domain']}")
    for chain in through:
        copy, bit = re.fullmatch(r"(.+) chain (\d+)", chain["through"]).groups()
        index = lane_index(copy)
        if index not in LANE_FIRST_CHAIN or chain["index"] != LANE_FIRST_CHAIN[index] + int(bit):
            problems.append(f"{copy} chain {bit} ends at scan pin {chain['index']}")
        pins[chain["index"]] = f"lane {index}"
    if len(inner) != LANE_CHAINS:
        problems.append(f"the lane has {len(inner)} chains, {LANE_CHAINS} expected")
    scan_pins = sum(1 for name in inputs["pins"] if name.startswith("scan_in["))
    if sorted(pins) != list(range(scan_pins)) or scan_pins != 16:
        problems.append(f"chains at pins {sorted(pins)} of {scan_pins} scan inputs")
    lengths = {chain["index"]: chain["length"] for chain in own + through}
    groups = [(f"lane {index}", [LANE_FIRST_CHAIN[index] + bit for bit in range(LANE_CHAINS)]) for index in sorted(lanes)]
    figure = "; ".join(f"{label}: pins {members[0]} to {members[-1]}, "
                       f"{min(lengths.get(pin, 0) for pin in members)} to {max(lengths.get(pin, 0) for pin in members)} flops"
                       for label, members in groups)
    figure += "; " + "; ".join(f"top: pin {chain['index']} on {chain['domain']}, {chain['length']} flops" for chain in own)
    checks.report("scan chains", not problems, f"{len(pins)} chains stitched as listed, {figure}" if not problems else
                  f"{len(problems)} problems, such as {problems[0]}")

    # One clock for each chain
    crossings = []
    for chain in own:
        roots = {}
        for flop in chain["flops"]:
            root = clock_root(top, plain(flop))
            roots[root] = roots.get(root, 0) + 1
        if set(roots) != {chain["domain"]}:
            crossings.append(f"chain {chain['index']} listed on {chain['domain']} has flops on " +
                             ", ".join(f"{root} ({count})" for root, count in roots.items()))
    for chain in inner:
        roots = {clock_root(lane, plain(flop)) for flop in chain["flops"]}
        if roots != {chain["domain"]}:
            crossings.append(f"lane chain {chain['index']} has flops on {sorted(map(str, roots))}")
    for index, copy in sorted(lanes.items()):
        root = clock_root(top, copy["name"], "clk")
        domains = {chain["domain"] for chain in inner}
        if domains != {root}:
            crossings.append(f"lane {index}'s clk pin is driven from {root}, its chains are on {sorted(domains)}")
    flops = sum(chain["length"] for chain in own) + len(lanes) * sum(chain["length"] for chain in inner)
    checks.report("chain clock domains", not crossings,
                  f"each of {len(own) + len(lanes) * len(inner)} chains on one clock, {flops} flops traced to their "
                  f"clock pins" if not crossings else f"{len(crossings)} chains cross clocks, such as {crossings[0]}")


def check_layers(checks, inputs):
    for label, key, settings, limits, pins in (
            ("top", "routed", inputs["settings"], inputs["limits"], inputs["routed_pins"]),
            ("lane", "lane_routed", inputs["lane_settings"], inputs["lane_limits"], None)):
        routes = inputs[key + "_routes"]
        top_layer, supply_layer = limits["top_layer"], limits["top_supply_layer"]
        setting = settings.get("MAX_ROUTING_LAYER", "")
        high = sorted((layer, entry) for layer, entry in routes["signal"].items() if level(layer) > level(top_layer))
        if pins is None:
            pins = {name: {"layer": max(pin["layers"], key=level)} for name, pin in inputs[key].pins.items()
                    if pin["use"] not in ("POWER", "GROUND") and pin["layers"]}
        high_pins = sorted(name for name, pin in pins.items() if level(pin["layer"]) > level(top_layer))
        high_supply = sorted(layer for layer in routes["supply"] if level(layer) > level(supply_layer))
        used = sorted(routes["signal"], key=level)
        ok = bool(used) and not high and not high_pins and not high_supply and setting == top_layer
        detail = (f"signal wires and vias on {', '.join(used)} (limit {top_layer}), supply on "
                  f"{', '.join(sorted(routes['supply'], key=level))} (limit {supply_layer}), MAX_ROUTING_LAYER {setting}")
        if high:
            layer, (count, example, _) = high[0]
            detail += f"; nets on {layer}: {count}, such as {example}"
        if high_pins:
            detail += f"; {len(high_pins)} signal pins above {top_layer}, such as {high_pins[0]}"
        if high_supply:
            detail += f"; supply on {', '.join(high_supply)}"
        checks.report(f"{label} routing layers", ok, detail if used else "no routed signal nets")


if __name__ == "__main__":
    sys.exit(main())
