#!/usr/bin/env python3
"""ECO note of the B0 layout against A0."""

import argparse
import csv
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

MAX_MOVE_UM = 2
MAX_ADDED_PERCENT = 4
MAX_HOLD_PERCENT = 7
HOLD_NAME = re.compile(r"^hold[0-9]+$")
INTEGER = re.compile(r"-?[0-9]+")

KINDS = ("macro", "register", "logic", "fill", "decap", "tap")
RELAID = ("fill", "decap")
PHYSICAL = ("fill", "decap", "tap")
STANDARD = ("register", "logic")

INSTANCE_COLUMNS = ("name", "master", "kind", "clock", "x", "y", "orient", "status", "width", "height", "outputs")
PIN_COLUMNS = ("name", "layer", "status", "x0", "y0", "x1", "y1")

RULES = (
    ("register", "Flip-flops, latches and clock gates changed"),
    ("macro", "Memories changed"),
    ("clock", "Clock-tree cells changed"),
    ("pin", "Pins changed"),
    ("outline", "Die and core area changed"),
    ("removed", "Cells removed"),
    ("move", "Largest move of another cell"),
    ("added", "Cells added"),
    ("hold", "Hold buffer area"),
)


class DumpError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    kind: str
    clock: bool
    x: int
    y: int
    orient: str
    status: str
    width: int
    height: int
    outputs: str

    @property
    def area(self):
        return self.width * self.height

    @property
    def nets(self):
        if self.outputs == "-":
            return []
        return [pair.split("=", 1)[1] for pair in self.outputs.split(" ")]


@dataclass
class Dump:
    path: str
    design: str
    source: str
    digest: str
    dbu: int
    die: tuple
    core: tuple
    instances: dict
    pins: dict

    def counted(self):
        return [inst for inst in self.instances.values() if inst.kind not in PHYSICAL]

    def standard(self):
        return [inst for inst in self.instances.values() if inst.kind in STANDARD]

    def hold_buffers(self):
        return [inst for inst in self.standard() if HOLD_NAME.match(inst.name)]

    def um(self, value):
        return value / self.dbu

    def um2(self, value):
        return value / (self.dbu * self.dbu)


# Dump reader
# Every line must parse and the closing counts must match, so that a dump
# cut short or written by another script is refused rather than read as a
# smaller design.
def read_dump(path):
    try:
        with open(path, newline="") as stream:
            rows = list(enumerate(csv.reader(stream, strict=True), start=1))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise DumpError(f"{path}: cannot be read: {error}")
    if not rows or rows[0][1] != ["format", "eco-dump", "1"]:
        raise DumpError(f"{path}: not an ECO layout dump (no format line)")

    def number(line, text):
        if not INTEGER.fullmatch(text):
            raise DumpError(f"{path}:{line}: '{text}' is not an integer")
        return int(text)

    header = {}
    instances = {}
    pins = {}
    end = None
    for line, row in rows[1:]:
        if end is not None:
            raise DumpError(f"{path}:{line}: text after the end line")
        if not row:
            raise DumpError(f"{path}:{line}: empty line")
        record, fields = row[0], row[1:]
        if record == "instance" and len(fields) == len(INSTANCE_COLUMNS) and "instance_columns" in header:
            name, master, kind, clock, x, y, orient, status, width, height, outputs = fields
            if kind not in KINDS:
                raise DumpError(f"{path}:{line}: unknown kind '{kind}'")
            if clock not in ("0", "1"):
                raise DumpError(f"{path}:{line}: clock flag '{clock}' is neither 0 nor 1")
            if not outputs or (outputs != "-" and not all("=" in pair for pair in outputs.split(" "))):
                raise DumpError(f"{path}:{line}: outputs '{outputs}' are not PIN=NET pairs or -")
            if name in instances:
                raise DumpError(f"{path}:{line}: instance {name} appears twice")
            instances[name] = Instance(name, master, kind, clock == "1", number(line, x), number(line, y),
                                       orient, status, number(line, width), number(line, height), outputs)
        elif record in header:
            raise DumpError(f"{path}:{line}: a second {record} line")
        elif record == "design" and len(fields) == 1:
            header[record] = fields[0]
        elif record == "dbu" and len(fields) == 1:
            header[record] = number(line, fields[0])
        elif record == "source" and len(fields) == 2:
            header[record] = fields
        elif record in ("die", "core") and len(fields) == 4:
            header[record] = tuple(number(line, text) for text in fields)
        elif record == "columns" and fields[:1] == ["instance"] and tuple(fields[1:]) == INSTANCE_COLUMNS:
            header["instance_columns"] = True
        elif record == "columns" and fields[:1] == ["pin"] and tuple(fields[1:]) == PIN_COLUMNS:
            header["pin_columns"] = True
        elif record == "pin" and len(fields) == len(PIN_COLUMNS) and "pin_columns" in header:
            name, layer, status = fields[:3]
            if layer == "-":
                if fields[3:] != ["-"] * 4:
                    raise DumpError(f"{path}:{line}: a pin without a layer must have no box")
                shape = (layer, status)
            else:
                shape = (layer, status) + tuple(number(line, text) for text in fields[3:])
            pins.setdefault(name, []).append(shape)
        elif record == "end" and len(fields) == 2:
            end = (number(line, fields[0]), number(line, fields[1]))
        else:
            raise DumpError(f"{path}:{line}: cannot parse '{','.join(row)}'")

    for record in ("design", "source", "dbu", "die", "core"):
        if record not in header:
            raise DumpError(f"{path}: no {record} line")
    if end is None:
        raise DumpError(f"{path}: ends before its end line, so it is incomplete")
    shapes = sum(len(shapes) for shapes in pins.values())
    if end != (len(instances), shapes):
        raise DumpError(f"{path}: end line gives {end[0]} instances and {end[1]} pin shapes, "
                        f"but {len(instances)} and {shapes} were read")
    if not instances:
        raise DumpError(f"{path}: no instances")
    dbu = header["dbu"]
    if dbu <= 0:
        raise DumpError(f"{path}: database unit {dbu} is not positive")
    for name in pins:
        pins[name].sort()
    return Dump(path, header["design"], header["source"][0], header["source"][1], dbu,
                header["die"], header["core"], instances, pins)


# Comparison
class Verdicts:
    def __init__(self):
        self.items = {key: [] for key, _ in RULES}
        self.figures = {}

    def fail(self, key, text):
        self.items[key].append(text)

    def failed(self):
        return [key for key, _ in RULES if self.items[key]]


def protected_class(inst):
    if inst.kind in ("macro", "register"):
        return inst.kind
    if inst.clock:
        return "clock"
    return None


def point(dump, x, y):
    return f"({dump.um(x):.3f}, {dump.um(y):.3f})"


def compare(a0, b0):
    if a0.dbu != b0.dbu:
        raise DumpError(f"database units differ: {a0.dbu} in A0, {b0.dbu} in B0")
    if a0.design != b0.design:
        raise DumpError(f"designs differ: {a0.design} in A0, {b0.design} in B0")
    verdicts = Verdicts()
    added, resized, moved = [], [], []
    relaid = {"removed": 0, "added": 0}
    taps_added = 0
    limit = MAX_MOVE_UM * a0.dbu
    largest = (0, 0, None)

    # Compare the outline
    for name in ("die", "core"):
        if getattr(a0, name) != getattr(b0, name):
            verdicts.fail("outline", f"{name} area {getattr(a0, name)} -> {getattr(b0, name)} (database units)")

    # Compare every A0 instance with its B0 namesake
    for name, old in a0.instances.items():
        new = b0.instances.get(name)
        if new is None:
            if old.kind in RELAID:
                relaid["removed"] += 1
            else:
                verdicts.fail("removed", f"{name} ({old.master}, {old.kind}) is not in B0")
            continue
        if old.kind in RELAID and new.kind in RELAID:
            continue
        dx, dy = new.x - old.x, new.y - old.y
        if (dx, dy, new.master, new.orient, new.kind, new.clock, new.outputs) == \
                (0, 0, old.master, old.orient, old.kind, old.clock, old.outputs):
            continue
        move = (f"moved {point(a0, old.x, old.y)} -> {point(b0, new.x, new.y)} um "
                f"by {a0.um(math.hypot(dx, dy)):.3f} um")
        rule = protected_class(old)
        if rule is not None:
            changes = []
            if new.master != old.master:
                changes.append(f"master {old.master} -> {new.master}")
            if (dx, dy) != (0, 0):
                changes.append(move)
            if new.orient != old.orient:
                changes.append(f"orientation {old.orient} -> {new.orient}")
            if new.kind != old.kind:
                changes.append(f"kind {old.kind} -> {new.kind}")
            if rule == "clock" and not new.clock:
                changes.append("no longer on a clock net")
            if rule == "clock" and new.outputs != old.outputs:
                changes.append(f"outputs {old.outputs} -> {new.outputs}")
            if changes:
                verdicts.fail(rule, f"{name}: {'; '.join(changes)}")
            continue
        if new.kind in ("macro", "register"):
            verdicts.fail(new.kind, f"{name}: kind {old.kind} -> {new.kind}")
        if new.clock:
            verdicts.fail("clock", f"{name} ({new.master}) is on a clock net in B0 and was not in A0")
        if new.master != old.master:
            resized.append((old, new))
        if (dx, dy) != (0, 0) or new.orient != old.orient:
            moved.append((old, new, dx, dy))
            if dx * dx + dy * dy > largest[0] * largest[0] + largest[1] * largest[1]:
                largest = (dx, dy, name)
            if dx * dx + dy * dy > limit * limit:
                verdicts.fail("move", f"{name}: {move}, larger of dx, dy {a0.um(max(abs(dx), abs(dy))):.3f} um")

    # Sort the B0 instances that A0 does not have
    for name, new in b0.instances.items():
        if name in a0.instances:
            continue
        if new.kind in RELAID:
            relaid["added"] += 1
            continue
        if new.kind == "tap":
            taps_added += 1
            continue
        added.append(new)
        if new.kind in ("macro", "register"):
            verdicts.fail(new.kind, f"{name} ({new.master}) is added")
        elif new.clock:
            verdicts.fail("clock", f"{name} ({new.master}) is added on a clock net")

    # Compare the pins
    for name in sorted(set(a0.pins) | set(b0.pins)):
        old, new = a0.pins.get(name), b0.pins.get(name)
        if old is None:
            verdicts.fail("pin", f"{name} is added")
        elif new is None:
            verdicts.fail("pin", f"{name} is removed")
        elif old != new:
            verdicts.fail("pin", f"{name}: {describe_shapes(a0, old)} -> {describe_shapes(b0, new)}")

    # Count against the limits
    # Integer areas in database units keep each comparison exact.
    base = len(a0.counted())
    if len(added) * 100 > MAX_ADDED_PERCENT * base:
        verdicts.fail("added", f"{len(added)} cells added, over {MAX_ADDED_PERCENT}% of the A0 base of {base} "
                               f"({MAX_ADDED_PERCENT * base / 100:.0f})")
    cell_area = sum(inst.area for inst in b0.standard())
    hold_area = sum(inst.area for inst in b0.hold_buffers())
    if cell_area == 0:
        raise DumpError(f"{b0.path}: no standard cells")
    if hold_area * 100 >= MAX_HOLD_PERCENT * cell_area:
        verdicts.fail("hold", f"hold buffers {b0.um2(hold_area):.1f} um2 are "
                              f"{100 * hold_area / cell_area:.2f}% of the cell area of {b0.um2(cell_area):.1f} um2, "
                              f"not under {MAX_HOLD_PERCENT}%")

    verdicts.figures = {
        "base": base,
        "added": added,
        "resized": resized,
        "moved": moved,
        "largest": largest,
        "cell_area": cell_area,
        "hold_area": hold_area,
        "relaid": relaid,
        "taps_added": taps_added,
    }
    return verdicts


def describe_shapes(dump, shapes):
    parts = []
    for shape in shapes:
        if shape[0] == "-":
            parts.append(f"no shape ({shape[1]})")
        else:
            layer, status, x0, y0, x1, y1 = shape
            parts.append(f"{layer} {point(dump, x0, y0)} {point(dump, x1, y1)} {status}")
    return ", ".join(parts)


# Note writer
def literal(text):
    return f"``{text}``"


def table(headers, rows):
    if not rows:
        return ["None.", ""]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def verdict_rows(a0, b0, verdicts):
    figures = verdicts.figures
    base = figures["base"]
    added = len(figures["added"])
    dx, dy, largest_name = figures["largest"]
    cell_area, hold_area = figures["cell_area"], figures["hold_area"]
    measured = {key: str(len(verdicts.items[key])) for key, _ in RULES}
    limits = {key: "0" for key, _ in RULES}
    limits["move"] = f"{MAX_MOVE_UM:.3f} um"
    largest = f"{a0.um(math.hypot(dx, dy)):.3f} um"
    if largest_name is not None:
        largest += f" ({literal(largest_name)})"
    measured["move"] = largest
    limits["added"] = f"{MAX_ADDED_PERCENT * base // 100:,} ({MAX_ADDED_PERCENT}% of {base:,})"
    measured["added"] = f"{added:,} ({100 * added / base:.2f}%)"
    limits["hold"] = f"under {MAX_HOLD_PERCENT}% of the cell area"
    measured["hold"] = f"{b0.um2(hold_area):.1f} um2 ({100 * hold_area / cell_area:.2f}%)"
    return [(title, limits[key], measured[key], "FAIL" if verdicts.items[key] else "PASS") for key, title in RULES]


def write_note(path, a0, b0, verdicts):
    figures = verdicts.figures
    verdict = "FAIL" if verdicts.failed() else "PASS"
    lines = [
        ".. Generated by scripts/eco_report.py from the layout dumps of A0 and B0",
        "   (make eco-report). Edit the script, not this file.",
        "",
    ]
    lines += heading("B0 ECO note", "=")
    lines += [
        f"B0 is an ECO of the routed A0 layout of {literal(a0.design)}. This note lists the cells that",
        "it adds, resizes and moves, and holds the change against the B0 placement rules.",
        f"The verdict is **{verdict}**.",
        "",
    ]
    lines += table(("Revision", "Database", "SHA-256"),
                   [("A0", literal(a0.source), literal(a0.digest[:12])),
                    ("B0", literal(b0.source), literal(b0.digest[:12]))])

    # Rules and counts
    lines += heading("Rules", "-")
    lines += table(("Rule", "Limit", "B0", "Verdict"), verdict_rows(a0, b0, verdicts))
    lines += [
        "The base of the added-cell limit is the A0 instance count without fill, decap and tap",
        "cells. It includes the memories. The cell area is the area of the standard cells",
        "without fill, decap and tap cells, memories left out, and hold buffers are the cells",
        f"named {literal('hold<N>')}, which is how the hold buffer report counts them. Both are taken",
        "on B0, so the hold share covers the hold buffers of A0 and of the ECO together.",
        "A move is the Euclidean distance between the lower-left corners of a cell in A0 and",
        "in B0, and a cell that is only flipped is listed with a move of 0. Fill and decap",
        "cells are removed and laid again around the new cells, so they are counted but not",
        "compared. A clock-tree cell is any cell with a pin on a clock net.",
        "",
    ]
    rows = []
    for label, count in (
        ("Instances without fill, decap and tap cells", lambda dump: len(dump.counted())),
        ("Memories", lambda dump: sum(inst.kind == "macro" for inst in dump.instances.values())),
        ("Flip-flops, latches and clock gates", lambda dump: sum(inst.kind == "register" for inst in dump.instances.values())),
        ("Clock-tree cells besides registers and memories",
         lambda dump: sum(inst.kind == "logic" and inst.clock for inst in dump.instances.values())),
        ("Hold buffers", lambda dump: len(dump.hold_buffers())),
        ("Fill and decap cells", lambda dump: sum(inst.kind in RELAID for inst in dump.instances.values())),
        ("Tap cells", lambda dump: sum(inst.kind == "tap" for inst in dump.instances.values())),
        ("Pins", lambda dump: len(dump.pins)),
    ):
        rows.append((label, f"{count(a0):,}", f"{count(b0):,}"))
    for label, area in (
        ("Cell area (um2)", lambda dump: sum(inst.area for inst in dump.standard())),
        ("Hold buffer area (um2)", lambda dump: sum(inst.area for inst in dump.hold_buffers())),
    ):
        rows.append((label, f"{a0.um2(area(a0)):,.1f}", f"{b0.um2(area(b0)):,.1f}"))
    lines += table(("Count", "A0", "B0"), rows)
    lines += [
        f"Of the fill and decap cells, {figures['relaid']['removed']:,} of A0 are gone in B0 and "
        f"{figures['relaid']['added']:,} are new. B0 has {figures['taps_added']:,} tap cells that A0 has not.",
        "",
    ]

    # Rule failures
    if verdicts.failed():
        lines += heading("Failures", "-")
        for key, title in RULES:
            for item in verdicts.items[key]:
                lines.append(f"* {title}: {literal(item)}")
        lines.append("")

    # Changed cells
    lines += heading("Added cells", "-")
    masters = {}
    for inst in figures["added"]:
        masters[inst.master] = masters.get(inst.master, 0) + 1
    if masters:
        lines += table(("Master", "Added"), [(literal(master), f"{count:,}") for master, count in
                                              sorted(masters.items(), key=lambda item: (-item[1], item[0]))])
    lines += table(("Name", "Master", "Location (um)", "Net driven"),
                   [(literal(inst.name), literal(inst.master), point(b0, inst.x, inst.y),
                     ", ".join(literal(net) for net in inst.nets) or "none")
                    for inst in sorted(figures["added"], key=lambda inst: inst.name)])
    lines += heading("Resized cells", "-")
    lines += table(("Name", "A0 master", "B0 master"),
                   [(literal(old.name), literal(old.master), literal(new.master))
                    for old, new in sorted(figures["resized"], key=lambda pair: pair[0].name)])
    lines += heading("Moved cells", "-")
    moved = sorted(figures["moved"], key=lambda entry: (-(entry[2] ** 2 + entry[3] ** 2), entry[0].name))
    lines += table(("Name", "From (um)", "To (um)", "Distance (um)", "Larger of dx, dy (um)"),
                   [(literal(old.name), point(a0, old.x, old.y), point(b0, new.x, new.y),
                     f"{a0.um(math.hypot(dx, dy)):.3f}", f"{a0.um(max(abs(dx), abs(dy))):.3f}")
                    for old, new, dx, dy in moved])

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit 0: every rule passes. 1: a rule fails. 2: a dump cannot be used.")
    parser.add_argument("--a0", required=True, help="layout dump of A0")
    parser.add_argument("--b0", required=True, help="layout dump of B0")
    parser.add_argument("--note", required=True, help="ECO note to write (reStructuredText)")
    args = parser.parse_args()

    # Drop the old note first, so that a refused dump leaves none behind
    Path(args.note).unlink(missing_ok=True)
    try:
        a0 = read_dump(args.a0)
        print(f"ECO report: A0 {a0.source}, {len(a0.instances):,} instances, {len(a0.pins):,} pins", flush=True)
        b0 = read_dump(args.b0)
        print(f"ECO report: B0 {b0.source}, {len(b0.instances):,} instances, {len(b0.pins):,} pins", flush=True)
        verdicts = compare(a0, b0)
    except DumpError as error:
        print(f"ECO report: ERROR {error}", file=sys.stderr)
        return 2

    figures = verdicts.figures
    print(f"ECO report: {len(figures['added']):,} added, {len(figures['resized']):,} resized, "
          f"{len(figures['moved']):,} moved", flush=True)
    for key, _ in RULES:
        for item in verdicts.items[key]:
            print(f"FAIL {key}: {item}")
    for (key, _), (title, limit, measured, verdict) in zip(RULES, verdict_rows(a0, b0, verdicts)):
        print(f"{verdict:4}  {key:8}  {title}: {measured.replace('``', '')}, limit {limit}")
    write_note(args.note, a0, b0, verdicts)
    print(f"ECO report: note written to {args.note}")
    failed = verdicts.failed()
    print(f"ECO report: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
