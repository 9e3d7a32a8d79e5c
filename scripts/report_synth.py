#!/usr/bin/env python3
"""Synthesized netlist figures"""

import argparse
import collections
import gzip
import json
import re
import sys

SCAN_FLOP_AREA = 0.3645
PLAIN_FLOP_AREA = 0.2916
SLVT_SHARE_LIMIT = 0.25

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.MULTILINE)
LIBERTY_ITEM = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\barea\s*:\s*([0-9.eE+-]+)")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif cell is not None and cell not in areas:
                areas[cell] = float(match.group(2))
                cell = None
    return areas


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def kind_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memory"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def summarize(counts, areas):
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit("report_synth: no Liberty area for " + ", ".join(missing))
    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    slvt = 0
    for cell, count in counts.items():
        kind = kind_of(cell)
        by_kind[kind] += count
        area_by_kind[kind] += count * areas[cell]
        if cell.endswith("_SL"):
            slvt += count
    cells = sum(count for kind, count in by_kind.items() if kind != "memory")
    cell_area = sum(area for kind, area in area_by_kind.items() if kind != "memory")
    flops = by_kind["flop"]
    return {
        "cells": cells,
        "logic_cells": cells - by_kind["buffer"] - by_kind["tie"],
        "flops": flops,
        "latches": by_kind["latch"],
        "clock_gates": by_kind["clock_gate"],
        "buffers": by_kind["buffer"],
        "inverters": by_kind["inverter"],
        "memories": by_kind["memory"],
        "slvt_cells": slvt,
        "slvt_share": slvt / cells if cells else 0.0,
        "cell_area_um2": cell_area,
        "flop_area_um2": area_by_kind["flop"],
        "scan_cell_area_um2": cell_area - area_by_kind["flop"] + flops * SCAN_FLOP_AREA,
        "memory_area_um2": area_by_kind["memory"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--estimate", type=int, default=80000, help="planned cell count")
    args = parser.parse_args()

    print(f"report_synth: reading {args.netlist}", file=sys.stderr)
    figures = summarize(read_instances(args.netlist), read_areas(args.liberty))
    figures["planned_cells"] = args.estimate

    rows = [
        ("Cells (without memories)", f"{figures['cells']:,}"),
        ("Against the plan", f"{figures['cells'] / args.estimate:.0%} of {args.estimate:,}"),
        ("Logic cells (no buffers, ties)", f"{figures['logic_cells']:,}"),
        ("Flip-flops", f"{figures['flops']:,}"),
        ("Latches", f"{figures['latches']:,}"),
        ("Clock gates", f"{figures['clock_gates']:,}"),
        ("Memories", f"{figures['memories']:,}"),
        ("SLVT cells", f"{figures['slvt_cells']:,} ({figures['slvt_share']:.1%})"),
        ("Cell area", f"{figures['cell_area_um2']:,.1f} um2"),
        ("Scan cell area", f"{figures['scan_cell_area_um2']:,.1f} um2"),
        ("Memory area", f"{figures['memory_area_um2']:,.1f} um2"),
    ]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    print(f"Scan cell area counts every flip-flop as SDFHx1 ({SCAN_FLOP_AREA} um2, against {PLAIN_FLOP_AREA} for DFFHQNx1).")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2, sort_keys=True)
            handle.write("\n")

    if figures["slvt_share"] > SLVT_SHARE_LIMIT:
        print(f"report_synth: SLVT share {figures['slvt_share']:.1%} is over {SLVT_SHARE_LIMIT:.0%}", file=sys.stderr)
        return 1
    if figures["latches"]:
        print(f"report_synth: {figures['latches']} latches in the netlist", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
