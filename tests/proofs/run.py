#!/usr/bin/env python3
"""Proofs that stand in for the lane's survivors 25 and 18

Each proof is a SymbiYosys run of one proof top over the derivative's RTL
(build/dual/rtl, from make dual-rtl). A proof passes only on a PASS from the
prover; a counterexample, an error or a time-out fails it. With --selftest
each proof runs on a copy of the RTL with a planted change that acts while
the lane clock runs, and must end in a counterexample.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join("tests", "proofs")
RTL = os.path.join("build", "dual", "rtl")

SORTER_FILES = ["amla_sort_stage.sv", "amla_sort_stage_memory.sv", "amla_sort_control.sv",
                "amla_sram_32x46.sv", "amla_sram_64x64.sv", "amla_sram_128x64.sv"]
SORTER_MODELS = ["sim/macros/fakeregfile_32x46.v", "sim/macros/fakeregfile_64x64.v",
                 "sim/macros/fakeregfile_128x64.v"]
BUILDER_FILES = ["amla_builder.sv", "amla_builder_decision.sv", "amla_builder_level.sv",
                 "amla_builder_lookahead.sv", "amla_job_queue.sv", "amla_primitive_packer.sv",
                 "amla_row_allocator.sv", "amla_tag_claims.sv", "amla_clock_gate.sv"]
BUILDER_MODELS = ["sim/cells/ICGx1_ASAP7_75t_L.v"]

# The sorter's key comparison becomes a free choice: any merge order is then
# allowed, which covers the design's own.
SORTER_SCRIPT = ["flatten", "cutpoint w:*u_control.a_wins", "opt_clean", "memory_map", "splitcells",
                 "opt -fast", "opt_clean -purge"]
# Out-of-range selects become free values. Where two copies are compared,
# every register starts at zero in both (the proof clock aside).
BUILDER_SCRIPT = ["flatten", "memory_map", "splitcells", "opt -fast", "techmap", "opt -fast",
                  "setundef -anyseq", "opt_clean -purge"]
SAME_START = "setundef -zero -init w:* w:step_clk %d"

# Planted changes: (file, text in the design, text in the copy)
PLANT_SORTER = ("amla_sort_control.sv",
                "assign a_only = !b_started && (b_waiting == '0) && !count_match;",
                "assign a_only = !b_started && (b_waiting == '0);")
PLANT_ADVANCE = ("amla_builder.sv",
                 "assign advance = in_valid | ~(f1_valid & ~f1_last);",
                 "assign advance = in_valid | ~f1_valid;")
PLANT_READ = ("amla_builder.sv",
              "assign rs_read        = f1_valid & advance;",
              "assign rs_read        = f1_valid & advance & ~f1_last;")
PLANT_PACKER = ("amla_primitive_packer.sv",
                "assign stream_count = waiting_count + COUNT'(id_valid);",
                "assign stream_count = waiting_count + COUNT'(id_valid | ~id_last);")


# The register stages of the sorter (1 to 4) carry invariants that make their
# property inductive in one step, so they run k-induction. Their self-test
# needs a base case deep enough for the planted change to show.
PDR = {"engine": "abc pdr"}
INDUCTION = {"engine": "smtbmc yices", "depth": 1, "selftest_depth": 24}


def proofs():
    table = []
    for level in range(8):
        table.append({"name": f"sorter_stage_{level}", "top": "sorter_stage_proof",
                      "top_file": ["sorter_stage_proof.sv"], "params": {"LEVEL": level},
                      "rtl": SORTER_FILES, "models": SORTER_MODELS, "script": SORTER_SCRIPT,
                      "multiclock": False, "plant": PLANT_SORTER, **(INDUCTION if 0 < level < 5 else PDR)})
    table.append({"name": "builder_hold_arm", "top": "builder_proof",
                  "top_file": ["builder_proof.sv", "builder_hold_arm_check.sv"], "params": {}, "rtl": BUILDER_FILES,
                  "models": BUILDER_MODELS, "script": BUILDER_SCRIPT, "multiclock": True,
                  "plant": PLANT_ADVANCE, **PDR})
    table.append({"name": "builder_id_word", "top": "builder_proof",
                  "top_file": ["builder_proof.sv", "builder_id_word_check.sv"], "params": {}, "rtl": BUILDER_FILES,
                  "models": BUILDER_MODELS, "script": BUILDER_SCRIPT, "multiclock": True,
                  "plant": PLANT_READ, **PDR})
    script = list(BUILDER_SCRIPT)
    script.insert(script.index("techmap"), SAME_START)
    table.append({"name": "packer_id", "top": "packer_id_proof", "top_file": ["packer_id_proof.sv"], "params": {},
                  "rtl": ["amla_primitive_packer.sv"], "models": [], "script": script, "multiclock": False,
                  "plant": PLANT_PACKER, **PDR})
    return table


def rtl_copy(work, plant):
    """A copy of the derivative's RTL with the planted change, or None for the design itself"""
    if plant is None:
        return os.path.join(ROOT, RTL)
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    name, old, new = plant
    for entry in os.listdir(os.path.join(ROOT, RTL)):
        if entry.endswith(".sv"):
            shutil.copyfile(os.path.join(ROOT, RTL, entry), os.path.join(folder, entry))
    path = os.path.join(folder, name)
    with open(path) as stream:
        text = stream.read()
    if text.count(old) != 1:
        raise SystemExit(f"proofs: the planted change does not match {name} once: {old}")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))
    return folder


def write_sby(proof, work, rtl, selftest):
    files = [os.path.join(rtl, name) for name in proof["rtl"]]
    files += [os.path.join(ROOT, name) for name in proof["models"]]
    files += [os.path.join(ROOT, HERE, name) for name in proof["top_file"]]
    params = " ".join(f"-G {key}={value}" for key, value in proof["params"].items())
    lines = ["[options]", "mode prove"]
    if proof["multiclock"]:
        lines.append("multiclock on")
    if "depth" in proof:
        lines.append(f"depth {proof['selftest_depth'] if selftest else proof['depth']}")
    lines += ["", "[engines]", proof["engine"], "", "[script]",
              f"read_slang --top {proof['top']} {params} -D SYNTHESIS {' '.join(files)}".replace("  ", " "),
              f"prep -top {proof['top']}"]
    lines += proof["script"]
    path = os.path.join(work, "proof.sby")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


DONE = re.compile(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)")


def run(proof, build, selftest, limit):
    work = os.path.join(build, "selftest" if selftest else "proofs", proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    rtl = rtl_copy(work, proof["plant"] if selftest else None)
    sby = write_sby(proof, work, rtl, selftest)
    log = os.path.join(work, "sby.log")
    started = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", sby], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # The prover runs in the session that sby leads: stop all of it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return proof["name"], "undecided", f"no verdict in {limit} s", time.monotonic() - started
    seconds = time.monotonic() - started
    with open(log) as stream:
        verdicts = DONE.findall(stream.read())
    if not verdicts:
        return proof["name"], "error", "no verdict line in the log", seconds
    verdict = verdicts[-1]
    if verdict == "PASS":
        return proof["name"], "proved", "PASS", seconds
    if verdict == "FAIL":
        return proof["name"], "counterexample", "FAIL", seconds
    return proof["name"], "error", verdict, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "proofs"))
    parser.add_argument("--selftest", action="store_true", help="run each proof on its planted change")
    parser.add_argument("--jobs", type=int, default=4, help="proofs side by side, one thread each")
    parser.add_argument("--limit", type=int, default=7200, help="seconds for each proof")
    parser.add_argument("--write-planted", nargs=2, metavar=("PROOF", "FOLDER"),
                        help="write a copy of the RTL with that proof's planted change, and run nothing")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    options = parser.parse_args()

    if not os.path.isdir(os.path.join(ROOT, RTL)):
        sys.exit(f"proofs: {RTL} is missing; run make dual-rtl")
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"proofs: {tool} is not on PATH")
    if options.write_planted:
        name, folder = options.write_planted
        chosen = [proof for proof in proofs() if proof["name"] == name]
        if not chosen:
            sys.exit(f"proofs: no proof named {name}")
        shutil.rmtree(os.path.join(folder, "rtl"), ignore_errors=True)
        print(f"proofs: {rtl_copy(os.path.abspath(folder), chosen[0]['plant'])} holds the planted change of {name}")
        return 0
    table = [proof for proof in proofs() if not options.names or proof["name"] in options.names]
    unknown = set(options.names) - {proof["name"] for proof in table}
    if unknown:
        sys.exit(f"proofs: no proof named {', '.join(sorted(unknown))}")

    build = os.path.abspath(options.build)
    wanted = "counterexample" if options.selftest else "proved"
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run, proof, build, options.selftest, options.limit) for proof in table]
        for job in jobs:
            name, outcome, detail, seconds = job.result()
            ok = outcome == wanted
            print(f"proofs: {name}: {outcome} ({detail}, {seconds:.0f} s){'' if ok else ' -- expected ' + wanted}",
                  flush=True)
            if not ok:
                failed.append(name)
    mode = "self-test" if options.selftest else "proofs"
    print(f"proofs: {mode}: {len(table) - len(failed)} of {len(table)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
