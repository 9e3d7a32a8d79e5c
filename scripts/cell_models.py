#!/usr/bin/env python3
# ASAP7 cell models for a netlist

import argparse
import os
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def default_cell_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def cells_in(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {(base, flavour) for base, flavour in CELL_NAME.findall(text) if flavour != "R"}


def platform_models(folder):
    modules = {}
    primitives = {}
    names = sorted(name for name in os.listdir(folder) if name.endswith(".v"))
    # Read the physical-only cells last, so that no function model is replaced
    names.sort(key=lambda name: name == "empty.v")
    for name in names:
        # Skip the platform's flop rewrites for Verilator, which drop the cells' X handling
        if name == "dff.v":
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            cell = CELL_NAME.fullmatch(match.group(1))
            if cell and cell.group(2) == "R":
                modules.setdefault(cell.group(1), match.group(0))
    return modules, primitives


def write_models(netlist, output, folder, skip):
    modules, primitives = platform_models(folder)
    used = cells_in(netlist)
    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in modules)
    missing = [name for name in missing if name not in skip]
    if missing:
        raise SystemExit(f"cell models: no platform model for {', '.join(missing)}")

    # Rename each RVT model for every flavour in use
    # The platform has RVT models only, and LVT and SLVT cells have the same functions.
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        count = 0
        for base, flavour in sorted(used):
            name = f"{base}_ASAP7_75t_{flavour}"
            if name in skip:
                continue
            text = modules[base].replace(f"{base}_ASAP7_75t_R", name, 1)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Write the platform cell models that a netlist uses, renamed to its flavours")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", default=default_cell_folder(), help="platform cell models")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.cells):
        if not os.path.exists(path):
            sys.exit(f"cell models: {path} is missing")
    count = write_models(arguments.netlist, arguments.output, arguments.cells, set(arguments.skip))
    print(f"cell models: {count} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
