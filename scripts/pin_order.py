#!/usr/bin/env python3
# Pin order as built

import argparse
import re
import sys

DOCUMENT = "doc/interface.rst"
SECTION = "Pin order"
EDGE_DIRECTION = {"north": "west to east", "south": "west to east", "west": "north to south", "east": "north to south"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN_PROBLEMS = 20


def say(message):
    print(f"pin-order: {message}", flush=True)


def read_stack_order(path):
    """Edges of the interface document's pin order table, each with its layer and ports in order."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == SECTION and set(lines[index + 1].strip()) == {"-"})
    except StopIteration:
        raise SystemExit(f"pin-order: {path} has no section '{SECTION}'")

    # Find the table's three border lines
    borders = [index for index in range(start + 2, len(lines))
               if re.fullmatch(r"=+( +=+)+", lines[index].strip())][:3]
    if len(borders) < 3:
        raise SystemExit(f"pin-order: {path}: no table under '{SECTION}'")
    columns = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    # Join continuation lines to the row above
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[begin:end].strip() for begin, end in zip(columns, columns[1:] + [len(line)])]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1][-1] += " " + cells[-1]
    order = {}
    for edge, layer, ports in rows:
        order[edge.lower()] = {"layer": layer, "ports": re.findall(r"``([^`]+)``", ports)}
    return order


def transform(rect, orientation):
    """A pin shape's corners in the die, turned by its placement orientation."""
    x0, y0, x1, y1 = rect
    return {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }[orientation]


def read_pins(path):
    """Signal pins of a DEF: name, layer and shape in microns, with the die's outline."""
    units = None
    die = None
    pins = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [value / units for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                   max(numbers[0::2]), max(numbers[1::2]))]
            elif words[0] == "PINS":
                current = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif current is None:
                continue
            elif words[0] == "-":
                current = {"name": words[1].replace("\\", ""), "shapes": [], "special": "SPECIAL" in words}
                pins.append(current)
            else:
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [float(word) for word in re.findall(r"-?\d+", " ".join(words[at + 2:]))][:4]
                    current["shapes"].append([words[at + 1], numbers])
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        current["location"] = (float(words[at + 2]), float(words[at + 3]))
                        current["orientation"] = words[at + 5]
    if units is None or die is None:
        raise SystemExit(f"pin-order: {path}: no UNITS or DIEAREA before the pins")

    # Place each pin's shapes
    placed = []
    for pin in pins:
        if pin["special"] or not pin["shapes"]:
            continue
        if "location" not in pin or pin["orientation"] not in ORIENTATIONS:
            raise SystemExit(f"pin-order: {path}: pin {pin['name']} is not placed")
        layer, rect = pin["shapes"][0]
        x0, y0, x1, y1 = transform(rect, pin["orientation"])
        x, y = pin["location"]
        placed.append({"port": pin["name"], "layer": layer,
                       "box": [(x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units]})
    return placed, die


def edge_of(box, die):
    """The die edge that a pin shape touches."""
    x0, y0, x1, y1 = box
    touching = [name for name, hit in (("north", abs(y1 - die[3]) < 1e-6), ("south", abs(y0 - die[1]) < 1e-6),
                                       ("west", abs(x0 - die[0]) < 1e-6), ("east", abs(x1 - die[2]) < 1e-6)) if hit]
    return touching[0] if len(touching) == 1 else None


def pin_table(path):
    """Rows of port, edge, layer, position along the edge and order along the edge."""
    pins, die = read_pins(path)
    rows = []
    problems = []
    for pin in pins:
        edge = edge_of(pin["box"], die)
        if edge is None:
            problems.append(f"{pin['port']} does not touch exactly one edge")
            continue
        x0, y0, x1, y1 = pin["box"]
        position = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        rows.append({"port": pin["port"], "edge": edge, "layer": pin["layer"], "position": round(position, 4)})

    # Number the pins along each edge
    for edge in EDGE_DIRECTION:
        on_edge = [row for row in rows if row["edge"] == edge]
        on_edge.sort(key=lambda row: row["position"], reverse=edge in ("west", "east"))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (list(EDGE_DIRECTION).index(row["edge"]), row["order"]))
    return rows, problems


def bus_of(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def check_order(rows, stack, layers=None):
    """Problems where the pins as built leave the interface document's order."""
    layers = layers or {}
    problems = []
    known = {port for edge in stack.values() for port in edge["ports"]}
    for row in rows:
        if bus_of(row["port"])[0] not in known:
            problems.append(f"{row['port']} is not in the pin order table")
    for edge, wanted in stack.items():
        on_edge = [row for row in rows if row["edge"] == edge]
        allowed = layers.get(edge, [wanted["layer"]])
        for row in on_edge:
            if row["layer"] not in allowed:
                problems.append(f"{row['port']} is on {row['layer']}, the {edge} edge uses {' and '.join(allowed)}")

        # Expand each port to its bits, lowest first
        expected = []
        for port in wanted["ports"]:
            bits = sorted((bus_of(row["port"])[1], row["port"]) for row in rows if bus_of(row["port"])[0] == port)
            if not bits:
                problems.append(f"{port} has no pin")
            expected.extend(name for _, name in bits)
        built = [row["port"] for row in on_edge]
        if built != expected:
            for order, (have, want) in enumerate(zip(built, expected), 1):
                if have != want:
                    problems.append(f"{edge} edge, pin {order} ({EDGE_DIRECTION[edge]}) is {have}, "
                                    f"the stack's order puts {want} there")
            if len(built) != len(expected):
                problems.append(f"{edge} edge has {len(built)} pins, the stack's order gives {len(expected)}")
    for edge in {row["edge"] for row in rows} - set(stack):
        problems.append(f"pins on the {edge} edge, which the pin order table does not list")
    return problems


def compare(rows, other_rows, name, other_name):
    """Problems where two revisions' pins differ."""
    problems = []
    mine = {row["port"]: row for row in rows}
    theirs = {row["port"]: row for row in other_rows}
    for port in sorted(set(mine) | set(theirs)):
        if port not in theirs:
            problems.append(f"{port} is in {name} only")
        elif port not in mine:
            problems.append(f"{port} is in {other_name} only")
        elif mine[port] != theirs[port]:
            fields = [field for field in ("edge", "layer", "position", "order") if mine[port][field] != theirs[port][field]]
            changes = ", ".join(f"{field} {mine[port][field]} against {theirs[port][field]}" for field in fields)
            problems.append(f"{port} differs: {changes}")
    return problems


def write_csv(rows, path, source):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from {source}. Do not edit.\n")
        handle.write("# Positions are pin centers in um along the edge. The order counts from west to east on the\n"
                     "# north and south edges and from north to south on the west and east edges.\n")
        handle.write("port,edge,layer,position,order\n")
        for row in rows:
            handle.write(f"{row['port']},{row['edge']},{row['layer']},{row['position']:.3f},{row['order']}\n")


def swap_pins(path, first, second, out):
    """A copy of a DEF with two pins' placements exchanged."""
    with open(path) as handle:
        lines = handle.readlines()
    places = {}
    current = None
    in_pins = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[:1] == ["-"]:
            current = words[1].replace("\\", "")
        elif in_pins and current in (first, second) and re.search(r"\b(PLACED|FIXED)\b", line):
            places[current] = index
    missing = [name for name in (first, second) if name not in places]
    if missing:
        raise SystemExit(f"pin-order: {path}: no placed pin {' '.join(missing)}")
    point = re.compile(r"\b(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)")
    first_place = point.search(lines[places[first]]).group(0)
    second_place = point.search(lines[places[second]]).group(0)
    lines[places[first]] = lines[places[first]].replace(first_place, second_place)
    lines[places[second]] = lines[places[second]].replace(second_place, first_place)
    with open(out, "w") as handle:
        handle.writelines(lines)
    say(f"wrote {out} with {first} and {second} exchanged")


def report(problems, what):
    for problem in problems[:SHOWN_PROBLEMS]:
        say(f"  {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        say(f"  and {len(problems) - SHOWN_PROBLEMS} more")
    say(f"{what}: {len(problems)} problem{'s' if len(problems) != 1 else ''}")


def main():
    parser = argparse.ArgumentParser(description="List a routed block's pins and check their order.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--csv", help="write the pin table here")
    parser.add_argument("--same-as", metavar="DEF", help="another revision's DEF, whose pins must be the same")
    parser.add_argument("--doc", default=DOCUMENT, help="interface document with the pin order table")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="write a copy of the DEF with these two pins exchanged")
    parser.add_argument("--out", help="where --swap writes its copy")
    parser.add_argument("--layers", nargs="+", default=[], metavar="EDGE=LAYER,LAYER",
                        help="layers of an edge where a revision departs from the table, as the document states")
    args = parser.parse_args()
    layers = {}
    for item in args.layers:
        edge, _, names = item.partition("=")
        if edge.lower() not in EDGE_DIRECTION or not names:
            parser.error(f"--layers {item}: give an edge and its layers, such as west=M4,M6")
        layers[edge.lower()] = names.split(",")

    if args.swap:
        if not args.out:
            parser.error("--swap needs --out")
        swap_pins(args.def_file, *args.swap, args.out)
        return 0

    stack = read_stack_order(args.doc)
    say(f"stack order from {args.doc}: " + ", ".join(f"{edge} {len(edge_order['ports'])} ports"
                                                      for edge, edge_order in stack.items()))
    failed = False
    tables = {}
    for path in [args.def_file] + ([args.same_as] if args.same_as else []):
        rows, problems = pin_table(path)
        problems += check_order(rows, stack, layers)
        counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}"
                           for edge in EDGE_DIRECTION if any(row["edge"] == edge for row in rows))
        say(f"{path}: {len(rows)} signal pins ({counts})")
        report(problems, f"{path} against the stack's order")
        failed |= bool(problems)
        tables[path] = rows

    if args.same_as:
        problems = compare(tables[args.def_file], tables[args.same_as], args.def_file, args.same_as)
        report(problems, f"{args.def_file} against {args.same_as}")
        failed |= bool(problems)

    if failed:
        say("FAIL")
        return 1
    if args.csv:
        write_csv(tables[args.def_file], args.csv, args.def_file)
        say(f"wrote {args.csv}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
