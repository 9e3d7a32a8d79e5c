#!/usr/bin/env python3
"""Compare the timing of the stand-alone hand-off constraints with the signed-off ones.

Both sides are slack tables that scripts/unit_slack.py wrote from timer
sessions on the same routed layout and parasitics, one session a mode and
corner: one under the committed constraints, which load the sign-off helper,
and one under the hand-off files. The check fails where a hand-off file
loads the helper, sources a file, reads a variable or names a path, where a
session of the hand-off side had the helper loaded, and where the worst
setup or hold slack of the whole design or of any port group, and with
--units of any unit, differs by more than the tolerance.
"""

import argparse
import csv
import math
import os
import re
import sys

# Words that tie a constraints file to the sign-off helper or to this machine
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "sources a file"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::"), "calls the sign-off helper"),
    (re.compile(r"::env|\$env\b|\bgetenv\b"), "reads an environment variable"),
    (re.compile(r"(?<![\w\]\[])/(opt|usr|home|work|tmp|var)/"), "names a path on this machine"),
]


class Failure(Exception):
    pass


def say(text):
    print(f"handoff-sdc-check: {text}", flush=True)


def read_table(path, kinds):
    if not os.path.exists(path):
        raise Failure(f"missing slack table {path}")
    rows = {}
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            if row.get("kind") not in kinds:
                continue
            key = (row["mode"], row["corner"], row["group"])
            if key in rows:
                raise Failure(f"{path}:{number}: {key} is listed twice")
            rows[key] = {}
            for side, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                text = row[column]
                if text == "untimed":
                    rows[key][side] = None
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read the {side} slack '{text}'")
                if not math.isfinite(value):
                    raise Failure(f"{path}:{number}: {side} slack '{text}' is not a number")
                rows[key][side] = value
    if not rows:
        raise Failure(f"{path}: no {' or '.join(kinds)} rows")
    return rows


def helper_states(folder):
    """{(mode, corner): loaded or absent} from the session tables."""
    states = {}
    sessions = os.path.join(folder, "sessions")
    if not os.path.isdir(sessions):
        raise Failure(f"missing session folder {sessions}")
    for name in sorted(os.listdir(sessions)):
        if not name.endswith(".tsv"):
            continue
        mode, corner = name[:-4].split("_", 1)
        with open(os.path.join(sessions, name)) as stream:
            found = [line.split("\t")[1].strip() for line in stream if line.startswith("helper\t")]
        if len(found) != 1:
            raise Failure(f"{sessions}/{name}: no helper line")
        states[(mode, corner)] = found[0]
    return states


def check_text(path):
    with open(path) as stream:
        text = stream.read()
    problems = [f"{path}: {why}" for pattern, why in FORBIDDEN if pattern.search(text)]
    if not re.search(r"^create_clock\b", text, re.M) or not re.search(r"^set_input_delay\b", text, re.M):
        problems.append(f"{path}: no create_clock or set_input_delay")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signed", required=True, help="unit_slack.py folder under the signed-off constraints")
    parser.add_argument("--handoff", required=True, help="unit_slack.py folder under the hand-off constraints")
    parser.add_argument("--sdc", nargs="+", required=True, help="the hand-off constraints files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference, in ps")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--units", action="store_true", help="compare each unit's worst slack as well")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    arguments = parser.parse_args()

    problems = []
    lines = []
    try:
        for path in arguments.sdc:
            if not os.path.exists(path):
                raise Failure(f"missing hand-off constraints {path}")
            problems += check_text(path)

        kinds = ("design", "port", "unit") if arguments.units else ("design", "port")
        signed = read_table(os.path.join(arguments.signed, "unit_slack.csv"), kinds)
        handoff = read_table(os.path.join(arguments.handoff, "unit_slack.csv"), kinds)
        for (mode, corner), state in helper_states(arguments.handoff).items():
            if mode in arguments.modes and state != "absent":
                problems.append(f"{mode} at {corner}: the hand-off session had the helper loaded")
        for (mode, corner), state in helper_states(arguments.signed).items():
            if mode in arguments.modes and state != "loaded":
                problems.append(f"{mode} at {corner}: the signed-off session did not load the helper")

        keys = sorted(key for key in signed if key[0] in arguments.modes)
        if not keys:
            raise Failure(f"no rows of the modes {' '.join(arguments.modes)} under the signed-off constraints")
        missing = [key for key in keys if key not in handoff]
        if missing:
            raise Failure("the hand-off table lacks " + ", ".join(" ".join(key) for key in missing[:8]))
        worst = 0.0
        for key in keys:
            mode, corner, group = key
            for side in ("setup", "hold"):
                left, right = signed[key][side], handoff[key][side]
                if left is None or right is None:
                    if left is not right:
                        problems.append(f"{mode} {corner} {group} {side}: timed on one side only "
                                        f"({left} against {right})")
                    lines.append((mode, corner, group, side, "untimed", "untimed", ""))
                    continue
                difference = right - left
                worst = max(worst, abs(difference))
                if abs(difference) > arguments.tolerance:
                    problems.append(f"{mode} {corner} {group} {side}: {left:+.3f} ps signed off, "
                                    f"{right:+.3f} ps stand-alone, {difference:+.3f} ps apart")
                lines.append((mode, corner, group, side, f"{left:+.3f}", f"{right:+.3f}", f"{difference:+.3f}"))
        say(f"{len(keys)} rows compared, largest difference {worst:.3f} ps, tolerance {arguments.tolerance} ps")
    except Failure as error:
        problems.append(str(error))

    verdict = "FAIL" if problems else "PASS"
    title = f"Stand-alone constraints check, {arguments.revision}"
    groups = "each unit and port group" if arguments.units else "each port group"
    text = [f".. Generated by scripts/handoff_sdc_check.py. Do not edit.", "", title, "=" * len(title), "",
            f"Verdict: {verdict}. Worst slack of the whole design and of {groups}, in ps, under the",
            "signed-off constraints and under the stand-alone hand-off files, each timed on the routed layout",
            f"and parasitics in a session of its own for each mode and corner. Tolerance {arguments.tolerance} ps.", ""]
    if lines:
        widths = [max(len(head), *(len(line[index]) for line in lines)) for index, head in
                  enumerate(["Mode", "Corner", "Group", "Check", "Signed off", "Stand-alone", "Difference"])]
        border = "  ".join("=" * width for width in widths)
        heads = ["Mode", "Corner", "Group", "Check", "Signed off", "Stand-alone", "Difference"]
        text += [border, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), border]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
        text += [border, ""]
    for problem in problems:
        text.append(f"- {problem}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(text) + "\n")
    for problem in problems:
        print(f"handoff-sdc-check: {problem}", file=sys.stderr)
    say(f"{verdict}: report {arguments.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
