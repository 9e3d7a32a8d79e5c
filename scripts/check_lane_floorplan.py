#!/usr/bin/env python3
"""Hold the lane's floorplan to the grids that both of its copies share with the top."""

import argparse
import re
import sys

from check_floorplan import Checks, Layout, bus_bits, read_config, read_lefs, utilization

TRIANGLE_FIELDS = ("valid", "ready", "room", "last", "tag", "id", "data")
STRAP_HALF_PITCH = 2.7
SITE = 0.054
M5_OFFSET = 0.012
M5_PITCH = 0.048
NANOMETRE = 1e-3


def residue(value, modulus):
    return round(value / NANOMETRE) % round(modulus / NANOMETRE) * NANOMETRE


def supply_straps(path, dbu):
    # Centres of the M9 pin shapes of each supply net
    straps = {}
    text = open(path).read()
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in pins.split(";"):
        words = statement.split()
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        origin = 0
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                origin = int(words[index + 2])
        centres = []
        for match in re.finditer(r"LAYER M9 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", statement):
            centres.append((origin + (int(match.group(1)) + int(match.group(2))) / 2) / dbu)
        straps[words[1]] = sorted(centres)
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="floorplan or placed lane")
    parser.add_argument("--config", required=True, help="lane flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory views")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    macros = read_lefs(arguments.lef)
    layout = Layout(arguments.layout, macros)
    checks = Checks()
    print(f"check_lane_floorplan: {arguments.layout}", flush=True)

    # Outline
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width = die_x1 - die_x0
    core_x0, core_y0, core_x1, core_y1 = (float(value) for value in settings["CORE_AREA"].split())
    core_width = core_x1 - core_x0
    half_pitches = core_width / STRAP_HALF_PITCH
    checks.report("core width", abs(half_pitches - round(half_pitches)) < 1e-6 and round(half_pitches) % 2 == 1,
                  f"{core_width:.3f} um, {half_pitches:.3f} half-pitches of the M9 straps (an odd number)")
    west, east = core_x0 - die_x0, die_x1 - core_x1
    sites = west / SITE
    checks.report("side margins", abs(west - east) < NANOMETRE and abs(sites - round(sites)) < 1e-6
                  and round(sites) % 2 == 1, f"{west:.3f} and {east:.3f} um, {sites:.1f} sites (an odd number)")
    checks.report("lane width", residue(width, 0.024) == 0 and residue(width, SITE) == 0,
                  f"{width:.3f} um, {residue(width, M5_PITCH):.3f} mod 0.048, {residue(width, SITE):.3f} mod 0.054")

    # Utilization at the outline
    # The ties on the scan pins stand only until placement, and taps are no logic.
    share = utilization(layout, macros,
                        lambda name, master: not master.startswith("TAPCELL") and not name.startswith("scan_tie_"))
    checks.report("utilization", abs(share - float(settings["OUTLINE_UTILIZATION"])) <= 0.5,
                  f"{share:.2f}% of the core (target {settings['OUTLINE_UTILIZATION']}%)")

    # Supply straps, symmetric about the centre line, each onto its own net
    straps = supply_straps(arguments.layout, layout.dbu)
    centre = (die_x0 + die_x1) / 2.0
    for net in ("VDD", "VSS"):
        centres = straps.get(net, [])
        mirrored = sorted(2 * centre - x for x in centres)
        symmetric = bool(centres) and all(abs(a - b) < NANOMETRE for a, b in zip(centres, mirrored))
        checks.report(f"{net} straps", symmetric,
                      f"{len(centres)} on M9, symmetric about {centre:.3f} um" if symmetric else
                      f"{len(centres)} on M9, not symmetric about {centre:.3f} um")

    # Triangle pins on the north edge, on M5 tracks alone, in slot order
    names = list(layout.pins)
    triangle = [bit for field in TRIANGLE_FIELDS for bit in bus_bits(names, f"tri_{field}")]
    north = [name for name in triangle if abs(layout.pins[name]["y"] - die_y1) < 0.5]
    checks.report("triangle pins north", len(north) == len(triangle) > 0,
                  f"{len(north)} of {len(triangle)} on the north edge")
    layers = {layer for name in triangle for layer in layout.pins[name]["layers"]}
    checks.report("triangle pin layer", layers == {"M5"}, f"on {', '.join(sorted(layers))}")
    off_track = [name for name in triangle if residue(layout.pins[name]["x"] - M5_OFFSET, M5_PITCH) != 0]
    checks.report("triangle pin tracks", not off_track,
                  "every pin on an M5 track, so the mirrored copy's too" if not off_track else
                  f"{len(off_track)} off the M5 tracks, such as {off_track[0]}")
    order = sorted(triangle, key=lambda name: layout.pins[name]["x"])
    checks.report("triangle pin order", order == triangle, "slot order from the outer edge")

    # Every other pin on the inner edge, on horizontal layers
    others = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL" and name not in triangle]
    inner = [name for name in others if abs(layout.pins[name]["x"] - die_x1) < 0.5]
    checks.report("inner pins", len(inner) == len(others) > 0, f"{len(inner)} of {len(others)} on the inner edge")
    layers = {layer for name in others for layer in layout.pins[name]["layers"]}
    checks.report("inner pin layers", layers <= {"M4", "M6"} and bool(layers), f"on {', '.join(sorted(layers))}")

    # Ten memories in the south row, in R0 or MY
    count = len(layout.macros)
    orientations = {component["orientation"] for component in layout.macros.values()}
    checks.report("memory orientation", orientations <= {"N", "FN"}, f"{count} memories in R0 or MY")
    boxes = []
    for component in layout.macros.values():
        width_um, height_um = macros[component["master"]]["size"]
        boxes.append((component["x"], component["y"], component["x"] + width_um, component["y"] + height_um))
    grounded = [box for box in boxes if box[1] - core_y0 < 0.1]
    stacked = [box for box in boxes if box not in grounded
               and any(other[3] <= box[1] < other[3] + 1.2 and other[0] <= box[0] < other[2] for other in grounded)]
    checks.report("south row", len(grounded) + len(stacked) == count == 10,
                  f"{len(grounded)} on the south edge and {len(stacked)} stacked on them, of {count}")

    print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
