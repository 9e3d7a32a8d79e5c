#!/usr/bin/env python3
"""Slack by unit and port group"""

import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys
import time

CORNERS = ["SS", "FF"]
LANE = r"g_lane\[\d+\]\.u_lane\."

# Units by instance name
# Each rule is (unit, part, prefix as the notes show it, pattern). The first
# match wins, and an instance that matches none stops the script.
UNIT_RULES = [
    ("quantizer", "", "g_lane[N].u_lane.u_quantizer.", LANE + r"u_quantizer\."),
    ("sorter", "", "g_lane[N].u_lane.u_sorter.", LANE + r"u_sorter\."),
    ("record store", "", "g_lane[N].u_lane.u_record_store.", LANE + r"u_record_store\."),
    ("builder", "", "g_lane[N].u_lane.u_builder.", LANE + r"u_builder\."),
    ("encoder", "", "g_lane[N].u_lane.u_encoder.", LANE + r"u_encoder\."),
    ("node arbiter", "", "u_arbiter.", r"u_arbiter\."),
    ("register block", "", "u_regs.", r"u_regs\."),
    ("other", "tag claims", "u_claims.", r"u_claims\."),
    ("other", "event collector", "u_events.", r"u_events\."),
    ("other", "core reset pipeline", "u_core_reset.", r"u_core_reset\."),
    ("other", "register reset pipeline", "u_axi_reset.", r"u_axi_reset\."),
    ("other", "lane clock gate", "g_lane[N].u_lane.u_gate.", LANE + r"u_gate\."),
    ("other", "lane glue", "g_lane[N].u_lane.NAME", LANE + r"[^.]+$"),
    ("other", "top-level registers", "axi_clear, stale_now, stale_before",
     r"(axi_clear|stale_now|stale_before)\$"),
]

# Units of the dual-lane top
# Both lanes are cells of the lane's timing view there, so a lane's
# endpoints are its own input pins. The top's units keep the block's
# prefixes, and its port and ready registers get a unit of their own.
TOP_UNIT_RULES = [
    ("lane 0", "", "g_lane[0].u_lane", r"g_lane\[0\]\.u_lane$"),
    ("lane 1", "", "g_lane[1].u_lane", r"g_lane\[1\]\.u_lane$"),
] + [rule for rule in UNIT_RULES if not rule[3].startswith(LANE)] + [
    ("other", "claim inputs", "armed_seen, release_seen", r"(armed_seen|release_seen)\["),
    ("other", "descriptor copy", "descriptor_seen", r"descriptor_seen\["),
    ("other", "descriptor queues", "g_descriptor[N].waiting, count", r"g_descriptor\[[0-9]\]\.(waiting|count)\["),
    ("port registers", "triangle port registers", "beat_*, pin_index",
     r"(beat_(valid|last|tag|id|data|first)|pin_index)\["),
    ("port registers", "ready registers", "tri_ready, built_last", r"(tri_ready|built_last)\["),
]

# Hardened blocks, which are not memories
HARDENED_BLOCKS = {"top": {"g_lane[0].u_lane", "g_lane[1].u_lane"}}

RULE_SETS = {"block": UNIT_RULES, "top": TOP_UNIT_RULES}
UNIT_PATTERNS = []
UNITS = []
HARDENED = set()


def use_rules(name):
    global UNIT_RULES
    UNIT_RULES = RULE_SETS[name]
    HARDENED.clear()
    HARDENED.update(HARDENED_BLOCKS.get(name, ()))
    UNIT_PATTERNS[:] = [(unit, part, re.compile("^" + pattern)) for unit, part, _, pattern in UNIT_RULES]
    UNITS[:] = list(dict.fromkeys(rule[0] for rule in UNIT_RULES))


use_rules("block")

# Port groups
# Ports are named without their bit index. The clock ports start no data
# path and are left out.
PORT_GROUPS = [
    ("triangle inputs", "input", ["tri0_valid", "tri0_last", "tri0_tag", "tri0_id", "tri0_data",
                                  "tri1_valid", "tri1_last", "tri1_tag", "tri1_id", "tri1_data"]),
    ("triangle outputs", "output", ["tri0_ready", "tri1_ready"]),
    ("node inputs", "input", ["node_ready"]),
    ("node outputs", "output", ["node_valid", "node_addr", "node_data"]),
    ("AXI4-Lite inputs", "input", ["s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb",
                                   "s_axi_wvalid", "s_axi_bready", "s_axi_araddr", "s_axi_arvalid",
                                   "s_axi_rready"]),
    ("AXI4-Lite outputs", "output", ["s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
                                     "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid"]),
    ("irq", "output", ["irq"]),
    ("reset", "input", ["rst_n", "s_axi_aresetn"]),
    ("scan inputs", "input", ["scan_en", "scan_in"]),
    ("scan outputs", "output", ["scan_out"]),
]
CLOCK_PORTS = ["clk", "s_axi_aclk"]
PORT_GROUP_OF = {name: (group, direction) for group, direction, names in PORT_GROUPS for name in names}

# Agreement between a path's slack and its pin's slack, in ps
# Paths are written with three decimals, and OpenROAD's pin slack of an
# input differed from its worst path by up to 0.011 ps.
AGREEMENT = 0.05

RECORD_FIELDS = {"session": 5, "helper": 2, "path": 6, "endpoint": 4, "port": 5, "start": 6, "macro": 2, "worst": 3, "end": 6}


class Failure(Exception):
    pass


def say(text):
    print(f"unit_slack: {text}", flush=True)


def slack_value(text, where):
    # The router's timer writes INF for an untimed pin, OpenROAD Inf
    if text in ("INF", "Inf"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: cannot read the slack '{text}'")
    if not math.isfinite(value):
        raise Failure(f"{where}: slack '{text}' is not a number")
    return value


def instance_of(pin):
    if "/" not in pin:
        raise Failure(f"endpoint {pin} is neither a port nor an instance pin")
    return pin.rsplit("/", 1)[0]


def unit_of(instance):
    for unit, part, pattern in UNIT_PATTERNS:
        if pattern.match(instance):
            return unit
    return None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# Run one session
def run_session(arguments, mode, corner, folder):
    stem = f"{mode}_{corner}"
    table = os.path.join(folder, stem + ".tsv")
    log = os.path.join(folder, stem + ".log")
    if os.path.exists(table):
        os.remove(table)
    liberty = arguments.slow_liberty if corner == "SS" else arguments.fast_liberty
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "UNIT_SLACK_CORNER": corner,
        "UNIT_SLACK_LAYOUT": os.path.abspath(arguments.layout),
        "UNIT_SLACK_LEFS": " ".join(os.path.abspath(path) for path in arguments.lef),
        "UNIT_SLACK_SPEF": "placement" if arguments.placed else os.path.abspath(arguments.spef),
        "UNIT_SLACK_SDC": os.path.abspath(arguments.sdc_for.get(f"{mode}_{corner}",
                                                                arguments.sdc_for.get(mode, arguments.sdc))),
        "UNIT_SLACK_LIBERTY": " ".join(os.path.abspath(path) for path in liberty),
        "UNIT_SLACK_SETTINGS": os.path.abspath(arguments.settings) if arguments.settings else "",
        "UNIT_SLACK_OUT": os.path.abspath(table),
    })
    command = [arguments.timer, "-threads", str(arguments.threads), "-no_init", "-exit",
               os.path.abspath(arguments.script)]
    say(f"{mode} at {corner} started")
    begun = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - begun
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        raise Failure(f"{mode} at {corner}: the timing session ended with code {result.returncode} "
                      f"(log {log}):\n" + "".join(tail))
    say(f"{mode} at {corner} finished in {seconds:.0f} s")
    return table, seconds


# Read one session's records
def read_session(table, mode, corner):
    if not os.path.exists(table):
        raise Failure(f"{mode} at {corner}: the session wrote no {table}")
    records = {kind: [] for kind in RECORD_FIELDS}
    with open(table) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{table}:{number}"
        if fields[0] not in RECORD_FIELDS or len(fields) != RECORD_FIELDS[fields[0]]:
            raise Failure(f"{where}: cannot read the line '{line[:120]}'")
        records[fields[0]].append((where, fields[1:]))
    if len(records["session"]) != 1 or lines[0].split("\t")[0] != "session":
        raise Failure(f"{table}: the session line is missing")
    if len(records["helper"]) != 1 or records["helper"][0][1][0] not in ("loaded", "absent"):
        raise Failure(f"{table}: the helper line is missing or unreadable")
    if len(records["end"]) != 1 or lines[-1].split("\t")[0] != "end":
        raise Failure(f"{table}: the end line is missing, so the session stopped early")
    _, (session_mode, session_corner, layout, spef) = records["session"][0]
    if (session_mode, session_corner) != (mode, corner):
        raise Failure(f"{table}: written for {session_mode} at {session_corner}, not {mode} at {corner}")
    counts = [int(value) for value in records["end"][0][1]]
    found = [len(records[kind]) for kind in ("path", "endpoint", "port", "start", "macro")]
    if counts != found:
        raise Failure(f"{table}: the end line counts {counts} records, the file holds {found}")
    if not records["path"] or not records["endpoint"] or not records["port"]:
        raise Failure(f"{table}: no paths, endpoints or ports")
    return records, layout, spef


# Sort one session into units and port groups
def summarize(records, near, table, untimed_units=False):
    macros = {fields[0] for _, fields in records["macro"]} - HARDENED
    ports = {}
    for where, (name, direction, setup, hold) in records["port"]:
        ports[name] = (direction, slack_value(setup, where), slack_value(hold, where))

    # Take the worst path to each endpoint over its path groups
    worst_path = {}
    for where, (side, role, slack, pin, start) in records["path"]:
        if side not in ("max", "min"):
            raise Failure(f"{where}: unknown side {side}")
        value = slack_value(slack, where)
        if (side, pin) not in worst_path or value < worst_path[(side, pin)][0]:
            worst_path[(side, pin)] = (value, start, role)

    # Check the paths against the endpoints' own slack
    endpoint_slack = {}
    for where, (pin, setup, hold) in records["endpoint"]:
        endpoint_slack[pin] = {"max": slack_value(setup, where), "min": slack_value(hold, where)}
    for (side, pin), (value, _, _) in worst_path.items():
        if pin not in endpoint_slack:
            raise Failure(f"{table}: a path ends at {pin}, which is not an endpoint")
        if abs(endpoint_slack[pin][side] - value) > AGREEMENT:
            raise Failure(f"{table}: {pin} has {side} slack {endpoint_slack[pin][side]} but its worst path {value}")
    for pin, sides in endpoint_slack.items():
        for side, value in sides.items():
            if math.isfinite(value) and (side, pin) not in worst_path:
                raise Failure(f"{table}: {pin} has {side} slack {value} but no path")

    # Check the worst path against the design's worst slack
    for where, (side, value) in records["worst"]:
        worst = min(slack for (path_side, _), (slack, _, _) in worst_path.items() if path_side == side)
        if abs(worst - slack_value(value, where)) > AGREEMENT:
            raise Failure(f"{where}: the design's worst {side} slack is {value} but the worst path {worst}")

    # Gather the endpoints of each unit
    groups = {unit: {"kind": "unit", "timed": set(), "untimed": 0, "max": [], "min": []} for unit in UNITS}
    unmapped = []
    for pin, sides in endpoint_slack.items():
        if pin in ports:
            continue
        unit = unit_of(instance_of(pin))
        if unit is None:
            unmapped.append(pin)
            continue
        group = groups[unit]
        timed = False
        for side in ("max", "min"):
            if (side, pin) in worst_path:
                value, start, _ = worst_path[(side, pin)]
                group[side].append((value, pin, start))
                timed = True
        if timed:
            group["timed"].add(pin)
        else:
            group["untimed"] += 1
    if unmapped:
        listed = "\n  ".join(sorted(unmapped)[:20])
        raise Failure(f"{table}: {len(unmapped)} endpoints belong to no unit, among them:\n  {listed}")

    # Gather the ports of each group
    for name, _, _ in PORT_GROUPS:
        groups[name] = {"kind": "port", "timed": set(), "untimed": 0, "max": [], "min": []}
    worst_start = {}
    for where, (side, role, slack, pin, port) in records["start"]:
        value = slack_value(slack, where)
        if (side, port) not in worst_start or value < worst_start[(side, port)][0]:
            worst_start[(side, port)] = (value, pin)
    unknown = []
    for name, (direction, setup, hold) in ports.items():
        base = port_base(name)
        if base in CLOCK_PORTS:
            continue
        if base not in PORT_GROUP_OF:
            unknown.append(name)
            continue
        group_name, group_direction = PORT_GROUP_OF[base]
        if direction != group_direction:
            raise Failure(f"{table}: port {name} is an {direction}, but {group_name} holds {group_direction}s")
        group = groups[group_name]
        timed = False
        for side, value in (("max", setup), ("min", hold)):
            if not math.isfinite(value):
                continue
            if direction == "output":
                path_value, start, _ = worst_path[(side, name)]
                group[side].append((path_value, name, start))
            else:
                if (side, name) not in worst_start:
                    raise Failure(f"{table}: input {name} has {side} slack {value} but no path from it")
                path_value, end = worst_start[(side, name)]
                if abs(path_value - value) > AGREEMENT:
                    raise Failure(f"{table}: input {name} has {side} slack {value} but its worst path {path_value}")
                group[side].append((path_value, end, name))
            timed = True
        if timed:
            group["timed"].add(name)
        else:
            group["untimed"] += 1
    if unknown:
        raise Failure(f"{table}: ports in no group: {' '.join(sorted(unknown))}")

    # Reduce each group to its worst path and near count
    summary = {}
    for name, group in groups.items():
        if group["kind"] == "unit" and not (group["max"] and group["min"]) and not untimed_units:
            raise Failure(f"{table}: the {name} has no timed endpoint")
        row = {"kind": group["kind"], "count": len(group["timed"]), "untimed": group["untimed"]}
        for side in ("max", "min"):
            if not group[side]:
                row[side] = None
                continue
            value, end, start = min(group[side])
            on_memory = instance_of(end) in macros if "/" in end else False
            on_memory = on_memory or ("/" in start and instance_of(start) in macros)
            row[side] = {"worst": value, "end": end, "start": start, "estimate": on_memory,
                         "near": sum(1 for slack, _, _ in group[side] if slack < near)}
        summary[name] = row
    design = {side: min(slack for (path_side, _), (slack, _, _) in worst_path.items() if path_side == side)
              for side in ("max", "min")}
    return summary, design


def cell(side_row, key):
    if side_row is None:
        return "untimed"
    if key == "near":
        return str(side_row["near"])
    text = f"{side_row['worst']:+.1f}"
    return text + " (estimate)" if side_row["estimate"] else text


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Write the document
def write_rst(path, arguments, results, timing_by_openroad):
    near = arguments.near
    revision = arguments.revision
    title = f"Slack by unit and port group, {revision}"
    target = arguments.target or f"unit-slack-{revision.lower()}"
    lines = [f".. Generated by scripts/unit_slack.py (make {target}). Do not edit.", "", title, "=" * len(title), ""]
    if arguments.placed:
        lines += wrap(
            f"The placed {revision} layout ({os.path.basename(arguments.layout)}) is timed in each mode at the "
            f"slow (SS) and fast (FF) corner, with parasitics estimated from placement, the constraints of "
            f"{os.path.relpath(arguments.sdc)} and ideal clocks, since the clock tree is not yet built. Each row gives "
            f"the worst setup and hold slack of the endpoints of one unit, or of the paths at one group of "
            f"ports, and how many of them have less than {near:g} ps of slack.")
    else:
        lines += wrap(
            f"The routed {revision} layout ({os.path.basename(arguments.layout)}) is timed in each mode at the "
            f"slow (SS) and fast (FF) corner, with the parasitics of {os.path.basename(arguments.spef)}, the "
            f"constraints of {os.path.relpath(arguments.sdc)} and propagated clocks. Each row gives the worst "
            f"setup and hold slack of the endpoints of one unit, or of the paths at one group of ports, and how "
            f"many of them have less than {near:g} ps of slack.")
    lines.append("")
    header = ["Group", "Pins", "Setup (ps)", f"Setup < {near:g}", "Hold (ps)", f"Hold < {near:g}"]
    for (mode, corner), (summary, design) in results.items():
        heading = f"{mode}, {corner}"
        lines += [heading, "-" * len(heading), ""]
        rows = []
        for name, row in summary.items():
            rows.append([name, row["count"], cell(row["max"], "worst"), cell(row["max"], "near"),
                         cell(row["min"], "worst"), cell(row["min"], "near")])
        lines += rst_table(header, rows)
        lines.append("")
        lines += wrap(f"The worst slack of the whole design is {design['max']:+.1f} ps for setup and "
                      f"{design['min']:+.1f} ps for hold.")
        lines.append("")

    lines += ["How the table is made", "---------------------", ""]
    if arguments.units == "top":
        lines += wrap(
            "Both lanes are cells of the lane's timing view, so the endpoints of a lane are its own input "
            "pins, and every other endpoint of the top's netlist belongs to the unit whose instance name it "
            "starts with, as listed below. An endpoint that matches no prefix stops the script, so a new "
            "instance must be given a unit here before the table can be made.")
    else:
        lines += wrap(
            "Every endpoint of the flat netlist belongs to the unit whose instance name it starts with, as "
            "listed below. Memory pins and the enable of the lane clock gate count for the instance that holds "
            "them, and clock-gating checks for their gate. An endpoint that matches no prefix stops the script, "
            "so a new instance must be given a unit here before the table can be made.")
    lines.append("")
    lines += rst_table(["Prefix", "Unit"],
                       [[", ".join(f"``{name}``" for name in shown.split(", ")), unit if not part else f"{unit} ({part})"]
                        for unit, part, shown, _ in UNIT_RULES])
    lines.append("")
    if arguments.units == "top":
        lines += wrap(
            "The port registers are the triangle beats under their pins and the ready registers. "
            "The table's pins are the endpoint pins of a unit that have a constrained path, and the ports "
            "of a group that have one.")
    else:
        lines += wrap(
            "Lane glue is a register of the lane itself, with no further level in its name: the port "
            "register, the chunk decision, the buffer and build counts, the output queue and the events. "
            "The table's pins are the endpoint pins of a unit that have a constrained path, and the ports "
            "of a group that have one.")
    lines.append("")
    lines += wrap(
        "An input group gives the worst path that starts at one of its ports, and an output group the "
        f"worst path that ends at one, so their counts under {near:g} ps count ports. The clock ports clk "
        "and s_axi_aclk start no data path and are left out.")
    lines.append("")
    lines += rst_table(["Group", "Ports"], [[group, ", ".join(names)] for group, _, names in PORT_GROUPS])
    lines.append("")
    lines += wrap(
        "A figure marked as an estimate comes from a path that starts or ends at a memory pin, and the "
        "memories have typical views only. Endpoints without a constrained path, such as unloaded memory "
        "outputs, tied outputs and the unread second triangle slot, are not counted. The CSV beside this "
        "file lists how many each group has, and the endpoint and startpoint of each worst path.")
    lines.append("")
    if timing_by_openroad:
        lines += wrap("OpenROAD, the sign-off timer, ran the sessions on the DEF.")
    else:
        lines += wrap(
            "The router's timer ran the sessions on the routed database, with the inputs of each gate timed "
            "one at a time as in sign-off. It times an output port against the early clock arrival at the "
            "reference register for setup and against the late arrival for hold, where the sign-off timer "
            "takes the late one for setup and the early one for hold. The output groups therefore read lower "
            "than in sign-off, by the spread of that register's clock arrival.")
    lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def wrap(text, width=78):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


def write_csv(path, arguments, results):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["revision", "mode", "corner", "kind", "group", "endpoints", "untimed",
                         "setup_ps", "setup_near", "setup_estimate", "setup_end", "setup_start",
                         "hold_ps", "hold_near", "hold_estimate", "hold_end", "hold_start"])
        for (mode, corner), (summary, design) in results.items():
            writer.writerow([arguments.revision, mode, corner, "design", "whole design", "", "",
                             f"{design['max']:.3f}", "", "", "", "", f"{design['min']:.3f}", "", "", "", ""])
            for name, row in summary.items():
                values = [arguments.revision, mode, corner, row["kind"], name, row["count"], row["untimed"]]
                for side in ("max", "min"):
                    side_row = row[side]
                    if side_row is None:
                        values += ["untimed", "untimed", "", "", ""]
                    else:
                        values += [f"{side_row['worst']:.3f}", side_row["near"], int(side_row["estimate"]),
                                   side_row["end"], side_row["start"]]
                writer.writerow(values)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timing executable")
    parser.add_argument("--script", default=os.path.join(here, "unit_slack.tcl"))
    parser.add_argument("--layout", required=True, help="routed database, or DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--spef", default="", help="parasitics of a routed layout")
    parser.add_argument("--placed", action="store_true",
                        help="time a placed database with parasitics estimated from placement, in place of --spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sdc-for", nargs="*", default=[], metavar="MODE[_CORNER]=SDC",
                        help="constraints of one mode, or of one mode at one corner, in place of --sdc")
    parser.add_argument("--settings", default="", help="timer settings sourced after the layout")
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--target", default="", help="make target named in the table's header")
    parser.add_argument("--units", choices=sorted(RULE_SETS), default="block",
                        help="unit rules: the released block's, or the dual-lane top's with its lanes as cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--near", type=float, default=20.0, help="slack limit of the near counts, in ps")
    parser.add_argument("--untimed-units", action="store_true",
                        help="allow a unit with no timed endpoint, as OpenROAD leaves the registers behind a clock "
                             "gate whose test enable is held at 1 in shift mode")
    parser.add_argument("--reuse-sessions", action="store_true",
                        help="keep the complete session tables of an earlier run in --out")
    arguments = parser.parse_args()
    use_rules(arguments.units)

    try:
        if not 1 <= arguments.jobs <= 4 or arguments.threads not in (1, 2):
            raise Failure("at most 4 sessions side by side, with 1 or 2 threads each")
        if arguments.placed == bool(arguments.spef):
            raise Failure("give either --spef for a routed layout or --placed")
        for path in [arguments.layout, arguments.sdc, arguments.script] + ([arguments.spef] if arguments.spef else []) + arguments.lef \
                + arguments.slow_liberty + arguments.fast_liberty + ([arguments.settings] if arguments.settings else []):
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
        if arguments.layout.endswith(".def") and not arguments.lef:
            raise Failure("a DEF layout needs --lef")
        for mode in arguments.modes:
            if mode not in ("func", "shift"):
                raise Failure(f"unknown mode {mode}")
        sdc_for = {}
        for item in arguments.sdc_for:
            key, _, path = item.partition("=")
            mode, _, corner = key.partition("_")
            if mode not in arguments.modes or corner not in ("", *CORNERS) or not path or not os.path.exists(path):
                raise Failure(f"--sdc-for {item}: name a mode of --modes, optionally a corner, and an existing SDC")
            sdc_for[key] = path
        arguments.sdc_for = sdc_for
        folder = os.path.join(arguments.out, "sessions")
        os.makedirs(folder, exist_ok=True)

        # Run the sessions side by side
        sessions = [(mode, corner) for mode in arguments.modes for corner in CORNERS]
        begun = time.monotonic()
        tables = {}
        pending = []
        for mode, corner in sessions:
            table = os.path.join(folder, f"{mode}_{corner}.tsv")
            if arguments.reuse_sessions and os.path.exists(table):
                try:
                    read_session(table, mode, corner)
                    tables[(mode, corner)] = table
                    say(f"{mode} at {corner} reused from {table}")
                    continue
                except Failure:
                    pass
            pending.append((mode, corner))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(run_session, arguments, mode, corner, folder): (mode, corner)
                       for mode, corner in pending}
            errors = []
            for future in concurrent.futures.as_completed(futures):
                try:
                    tables[futures[future]] = future.result()[0]
                except Failure as error:
                    errors.append(str(error))
            if errors:
                raise Failure("\n".join(errors))
        say(f"{len(sessions)} sessions in {time.monotonic() - begun:.0f} s")

        # Sort each session's endpoints
        results = {}
        for mode, corner in sessions:
            records, _, _ = read_session(tables[(mode, corner)], mode, corner)
            results[(mode, corner)] = summarize(records, arguments.near, tables[(mode, corner)],
                                                arguments.untimed_units)
            summary, design = results[(mode, corner)]
            say(f"{mode} at {corner}: worst setup {design['max']:+.1f} ps, hold {design['min']:+.1f} ps")

        rst = os.path.join(arguments.out, "unit_slack.rst")
        table = os.path.join(arguments.out, "unit_slack.csv")
        timing_by_openroad = os.path.basename(arguments.timer).startswith("openroad")
        write_rst(rst, arguments, results, timing_by_openroad)
        write_csv(table, arguments, results)
        say(f"wrote {rst} and {table}")
    except Failure as error:
        print(f"unit_slack: FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
