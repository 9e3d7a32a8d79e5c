#!/usr/bin/env python3
"""Register-matched equivalence of the speed grade's units that move no register."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

# Units whose patches rewrite logic between registers only. Submodules are
# deleted after elaboration, so their instances are compared as cells at
# their pins.
UNITS = {
    "amla_quantizer": {
        "plant": ("key <= morton;", "key <= morton ^ 30'd1;"),
    },
    "amla_lane": {
        "plant": ("tri_ready <= run_next && (drop_first ? ready_dropped : ready_built);",
                  "tri_ready <= run_next && (drop_first ? ready_built : ready_dropped);"),
    },
}


def say(text):
    print(f"register-equivalence: {text}", flush=True)


def file_list(folder):
    with open(os.path.join(ROOT, "rtl", "files.f")) as stream:
        names = [os.path.basename(line.strip()) for line in stream
                 if line.strip() and not line.strip().startswith(("#", "//"))]
    return [os.path.join(folder, name) for name in names if name != "amla_bvh.sv"]


def elaborate(lines, sources, top, name):
    macros = sorted(os.path.join(ROOT, "sim", folder, entry) for folder in ("macros", "cells")
                    for entry in os.listdir(os.path.join(ROOT, "sim", folder)) if entry.endswith(".v"))
    lines.append("read_slang --keep-hierarchy " + " ".join(macros + sources) + f" --top {top}")
    lines.append(f"hierarchy -top {top}")
    lines.append("proc; memory; opt_clean")
    lines.append(f"rename {top} {name}")
    lines.append(f"delete =* ={name} %d")


def script(unit, released, patched):
    lines = []
    elaborate(lines, file_list(released), unit, "gold")
    lines.append("design -stash gold")
    elaborate(lines, file_list(patched), unit, "gate")
    lines.append("design -copy-from gold -as gold gold")
    lines.append("equiv_make gold gate equiv")
    lines.append("hierarchy -top equiv")
    lines.append("equiv_simple -seq 1")
    lines.append("equiv_induct")
    lines.append("equiv_status -assert")
    return "\n".join(lines) + "\n"


def run(unit, released, patched, work):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "equiv.ys")
    with open(path, "w") as stream:
        stream.write(script(unit, released, patched))
    log = os.path.join(work, "equiv.log")
    begun = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", path], stdout=stream,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    seconds = time.monotonic() - begun
    with open(log + ".full") as stream:
        text = stream.read()
    proved = result.returncode == 0 and re.search(r"Of those cells \d+ are proven and 0 are unproven", text) is not None
    summary = [line.strip() for line in text.splitlines() if "$equiv cells" in line]
    return proved, seconds, summary[-1] if summary else "no equivalence summary in the log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the speed grade's RTL copy")
    parser.add_argument("--build", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="plant a change in each unit and require that the proof fails")
    arguments = parser.parse_args()
    released = os.path.join(ROOT, "rtl")
    failed = []
    for unit, setting in UNITS.items():
        work = os.path.join(arguments.build, unit + (".planted" if arguments.selftest else ""))
        patched = os.path.abspath(arguments.rtl)
        if arguments.selftest:
            patched = os.path.join(work, "rtl")
            shutil.rmtree(patched, ignore_errors=True)
            shutil.copytree(os.path.abspath(arguments.rtl), patched)
            target = os.path.join(patched, unit + ".sv")
            with open(target) as stream:
                text = stream.read()
            old, new = setting["plant"]
            if text.count(old) != 1:
                say(f"{unit}: the planted change does not apply")
                failed.append(unit)
                continue
            with open(target, "w") as stream:
                stream.write(text.replace(old, new))
        say(f"{unit}: started")
        proved, seconds, summary = run(unit, released, patched, work)
        if arguments.selftest:
            verdict = "planted change caught" if not proved else "planted change passed"
            if proved:
                failed.append(unit)
        else:
            verdict = "proved" if proved else "not proved"
            if not proved:
                failed.append(unit)
        say(f"{unit}: {verdict} in {seconds:.0f} s ({summary})")
    if failed:
        say(f"FAIL: {', '.join(failed)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
