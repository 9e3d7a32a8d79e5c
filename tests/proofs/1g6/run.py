#!/usr/bin/env python3
"""Sequential proofs of the speed grade's units against the released units

Each proof is a miter of two copies of a unit: the one-lane block's unit
(in rtl/, with the capture ports and eight job entries), with its modules renamed, and
the speed grade's unit. The survivor proof compares the
speed grade's unit with a renamed copy of itself that carries one mutant of
the sign-off run's draw instead.
"""

import argparse
import concurrent.futures
import difflib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join(ROOT, "tests", "proofs", "1g6")
RELEASED = os.path.join(ROOT, "rtl")

SORT_FILES = ["amla_sort_stage.sv", "amla_sort_control.sv"]
SORT_MEMORY_FILES = ["amla_sort_stage_memory.sv", "amla_sort_control.sv", "amla_sram_32x46.sv",
                     "amla_sram_64x64.sv", "amla_sram_128x64.sv"]
SORT_MEMORY_MODELS = ["sim/macros/fakeregfile_32x46.v", "sim/macros/fakeregfile_64x64.v",
                      "sim/macros/fakeregfile_128x64.v"]

# Common steps after reading. The units' own assertions are left out, as
# the proofs judge only the agreement of the two copies. Every register and
# memory word starts at zero in both copies. Out-of-range selects become
# free values.
PREPARE = ["prep -top {top}",
           "chformal -remove t:$check a:src=*/{copy}/* a:src=*/grade/* %u %i",
           "flatten",
           "{script}",
           "memory_map",
           "setundef -zero -init w:*",
           "opt -fast",
           "techmap",
           "opt -fast",
           "setundef -undriven -anyseq",
           "opt_clean -purge"]

SORT_ASSUMED = "reset in the first cycle only; runs of 2**L entries arrive with no gap inside"
SORT_PORTS = "in_valid, in_entry; out_valid; out_entry while out_valid"

# Planted changes: (file, text in the speed grade's copy, text in the planted copy)
PLANT_SORT_HALF = ("amla_sort_control.sv",
                   "out_entry[18:1] <= pop_a_low ? head_a[19:2] : head_b[19:2];",
                   "out_entry[18:1] <= pop_a_low ? head_a[19:2] ^ 18'd1 : head_b[19:2];")
PLANT_SORT_LINK = ("amla_sort_stage_memory.sv",
                   "assign first_now[q] = first_pending[q] ? read_link : first_row[q];",
                   "assign first_now[q] = first_row[q];")


def sort_stage(level):
    return {"name": f"sort_stage_{level}", "unit": "amla_sort_stage", "top": "sort_stage_miter",
            "top_files": ["proof_delay.sv", "sort_input_rules.sv", "sort_stage_miter.sv"], "rtl": SORT_FILES,
            "models": [],
            "params": {"LEVEL": level, "MEMORY": 0, "LATENCY": 0}, "engine": "abc scorr; pdr", "depth": None,
            "offset": "0", "ports": SORT_PORTS, "assumed": SORT_ASSUMED, "plants": [PLANT_SORT_HALF]}


# Give both copies' key compares one free result
SHARED_COMPARE = ["cd {top}",
                  "cutpoint w:g_memory.u_released.u_control.a_wins",
                  "connect -unset g_memory.u_grade.u_control.a_wins",
                  "connect -set g_memory.u_grade.u_control.a_wins g_memory.u_released.u_control.a_wins",
                  "cd"]


# Bounds of the memory stages' proofs
# A chunk's last entry ends a run early, so short runs reach merges, reads
# that follow a link and the reuse of rows within a few cycles; the planted
# link change fails at the 15th cycle at every level. Each added cycle about
# doubles the time. Reduced instances of the same RTL at levels 2 and 3 (4
# and 8 rows of the memory) also reach a full memory within the bound.
MEMORY_DEPTH = 16
REDUCED_DEPTH = 16


# At 4 rows the stage holds at most five entries, which its window and held
# registers take, so it never writes its memory and the link change cannot
# act there (sort_stage_memory_2_unwritten)
PLANT_SORT_LINK_UNWRITTEN = {"change": PLANT_SORT_LINK, "expect": "passed",
                             "reason": "the memory is never written at 4 rows"}


def sort_stage_memory(level, depth=None):
    proof = {"name": f"sort_stage_memory_{level}", "unit": "amla_sort_stage_memory", "top": "sort_stage_miter",
             "top_files": ["proof_delay.sv", "sort_input_rules.sv", "sort_stage_miter.sv"], "rtl": SORT_MEMORY_FILES,
             "models": SORT_MEMORY_MODELS, "params": {"LEVEL": level, "MEMORY": 1, "LATENCY": 0, "PAYLOAD": 1},
             "script": SHARED_COMPARE,
             "engine": "abc scorr; pdr", "depth": None, "offset": "0",
             "ports": SORT_PORTS + "; both heads and their valid bits at the merge control",
             "assumed": SORT_ASSUMED + "; memories start at zero; one free compare result for both copies "
                                       "and one bit of key (data independence, see sort_stage_miter.sv)",
             "plants": [PLANT_SORT_HALF, PLANT_SORT_LINK if level > 2 else PLANT_SORT_LINK_UNWRITTEN]}
    if depth is not None:
        proof.update(engine="abc bmc3", depth=depth)
    return proof


# Runs with the self-test only, where it accounts for the link change that
# the reduced stage at 4 rows does not catch. The same check at 8 rows must
# end in a counterexample.
def sort_stage_unwritten():
    return {"name": "sort_stage_memory_2_unwritten", "unit": "amla_sort_stage_memory",
            "top": "sort_stage_unwritten", "top_files": ["sort_input_rules.sv", "sort_stage_unwritten.sv"],
            "rtl": SORT_MEMORY_FILES, "models": SORT_MEMORY_MODELS, "params": {"LEVEL": 2}, "copy": None,
            "script": ["cutpoint w:u_stage.u_control.a_wins"], "engine": "abc scorr; dc2; pdr", "depth": None,
            "offset": "none", "ports": "the memory's write enable and written counts",
            "assumed": SORT_ASSUMED + "; one free compare result and one bit of key",
            "selftest_only": True, "plants": [{"params": {"LEVEL": 3}, "expect": "counterexample"}]}


BUILDER_FILES = ["amla_builder.sv", "amla_builder_decision.sv", "amla_builder_level.sv",
                 "amla_builder_lookahead.sv", "amla_job_queue.sv", "amla_primitive_packer.sv",
                 "amla_row_allocator.sv", "amla_clock_gate.sv"]
BUILDER_MODELS = ["sim/cells/ICGx1_ASAP7_75t_L.v"]
PLANT_BUILDER_AHEAD = ("amla_builder_level.sv",
                       "            item_node <= 1'b0;\n        end else if (advance) begin",
                       "            item_node <= 1'b1;\n        end else if (advance) begin")
PLANT_BUILDER_EXPONENT = ("amla_builder.sv",
                          "assign set_exponents[set][2 * axis +: 2] = (extent < 10'd256) ? 2'd0 : (extent < 10'd512) ? 2'd1 : 2'd2;",
                          "assign set_exponents[set][2 * axis +: 2] = (extent < 10'd256) ? 2'd0 : (extent < 10'd511) ? 2'd1 : 2'd2;")


def builder():
    return {"name": "builder", "unit": "amla_builder", "top": "builder_miter", "top_files": ["builder_miter.sv"],
            "rtl": BUILDER_FILES, "models": BUILDER_MODELS, "params": {}, "multiclock": True,
            "engine": "abc scorr; pdr", "depth": None, "offset": "0",
            "ports": "every output, in every cycle",
            "assumed": "reset over the first two clock edges; scan_en low; every other input free; "
                       "one clock and one lane clock from the lane's clock gate for both copies",
            "plants": [PLANT_BUILDER_AHEAD, PLANT_BUILDER_EXPONENT]}


# Mutant 103 of the speed grade's whole run: the reset of sorter stage 6's
# second_pending is lost, so the register keeps its next-state function while
# reset is high
MUTANT_103 = ("amla_sort_stage_memory.sv",
              "                second_fetch[q] <= 1'b0;\n"
              "                second_pending[q] <= 1'b0;\n"
              "            end else begin",
              "                second_fetch[q] <= 1'b0;\n"
              "                second_pending[q] <= (from_memory[q] || (write[q] && (written_after_read == 1)))\n"
              "                                   ? 1'b0 : second_fetch[q];\n"
              "            end else begin")
PLANT_SURVIVOR_WINDOW = ("amla_sort_stage_memory.sv",
                         "assign bypass[q] = arrive[q] && beyond_empty[q] && (pop[q] || !third_valid[q]);",
                         "assign bypass[q] = arrive[q] && beyond_empty[q] && (pop[q] || !next_valid[q]);")


def survivor_103():
    return {"name": "survivor_103", "unit": "amla_sort_stage_memory", "top": "survivor_miter",
            "top_files": ["survivor_miter.sv"], "rtl": SORT_MEMORY_FILES, "models": SORT_MEMORY_MODELS,
            "params": {"LEVEL": 6}, "copy": "mutant", "change": MUTANT_103,
            "engine": "smtbmc yices", "depth": None, "induction": 8, "offset": "0",
            "ports": "out_valid; out_entry", "assumed": "reset in the first cycle; every input free after it, "
                                                         "reset too; every register and memory word starts at zero",
            "plants": [PLANT_SURVIVOR_WINDOW]}


def proofs():
    table = [sort_stage(level) for level in range(5)]
    table += [sort_stage_memory(level, MEMORY_DEPTH) for level in (5, 6, 7)]
    table += [sort_stage_memory(level, REDUCED_DEPTH) for level in (2, 3)]
    table.append(builder())
    table.append(survivor_103())
    table.append(sort_stage_unwritten())
    return table


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def apply_change(folder, change, what):
    name, old, new = change
    path = os.path.join(folder, name)
    with open(path) as stream:
        text = stream.read()
    if text.count(old) != 1:
        raise RuntimeError(f"the {what} does not match {name} once: {old}")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))


def copy_reference(proof, work, rtl, copy):
    """Write the reference copy with renamed modules: the released unit, or the speed grade's with a mutant"""
    reference = os.path.join(work, copy)
    os.makedirs(reference)
    source = RELEASED if copy == "released" else rtl
    texts = {}
    for name in proof["rtl"]:
        with open(os.path.join(source, name)) as stream:
            texts[name] = stream.read()
    for name in proof["models"]:
        with open(os.path.join(ROOT, name)) as stream:
            texts[os.path.basename(name)] = stream.read()
    modules = sorted({module for text in texts.values() for module in module_names(text)})
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for name, text in texts.items():
        with open(os.path.join(reference, name), "w") as stream:
            stream.write(pattern.sub(copy + r"_\1", text))
    if proof.get("change") is not None:
        apply_change(reference, proof["change"], "mutant")

    names = proof["rtl"] + [os.path.basename(name) for name in proof["models"]]
    return [os.path.join(reference, name) for name in names]


def copy_unit(proof, work, rtl, plant):
    """Write the reference copy with renamed modules, and the speed grade's copy with any planted change"""
    copy = proof.get("copy", "released")
    grade = os.path.join(work, "grade")
    os.makedirs(grade)
    names = proof["rtl"] + [os.path.basename(name) for name in proof["models"]]
    files = []

    # Rename every module of the reference copy
    # The released unit, or for a survivor proof the speed grade's unit
    if copy is not None:
        files += copy_reference(proof, work, rtl, copy)

    # Copy the speed grade's unit as it stands
    for name in proof["rtl"]:
        shutil.copyfile(os.path.join(rtl, name), os.path.join(grade, name))
    for name in proof["models"]:
        shutil.copyfile(os.path.join(ROOT, name), os.path.join(grade, os.path.basename(name)))

    if plant is not None and plant.get("change") is not None:
        apply_change(grade, plant["change"], "planted change")

    files += [os.path.join(grade, name) for name in names]
    files += [os.path.join(HERE, name) for name in proof["top_files"]]
    return files


def write_sby(proof, work, files, plant):
    values = dict(proof["params"])
    if plant is not None:
        values.update(plant.get("params", {}))
    params = " ".join(f"-G {key}={value}" for key, value in values.items())
    engine = proof["engine"]
    if proof.get("induction"):
        options = ["mode prove", f"depth {proof['induction']}"]
    elif proof["depth"] is None:
        options = ["mode prove"]
    else:
        options = ["mode bmc", f"depth {proof['depth']}"]
    if proof.get("multiclock"):
        options.append("multiclock on")
    lines = ["[options]"] + options + ["", "[engines]", engine, "", "[script]",
                                       f"read_slang --top {proof['top']} {params} -D SYNTHESIS {' '.join(files)}"]
    for step in PREPARE:
        if step == "{script}":
            lines += [extra.format(top=proof["top"]) for extra in proof.get("script", [])]
        else:
            lines.append(step.format(top=proof["top"], copy=proof.get("copy", "released") or "grade"))
    path = os.path.join(work, "proof.sby")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def changed(proof, rtl):
    """The unit's files that the speed grade changes"""
    names = []
    for name in proof["rtl"]:
        with open(os.path.join(RELEASED, name)) as stream:
            before = stream.readlines()
        with open(os.path.join(rtl, name)) as stream:
            after = stream.readlines()
        if list(difflib.unified_diff(before, after)):
            names.append(name)
    return names


DONE = re.compile(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)")


def run(proof, work, rtl, plant, limit):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.monotonic()
    try:
        files = copy_unit(proof, work, rtl, plant)
    except RuntimeError as error:
        return "error", str(error), 0.0
    sby = write_sby(proof, work, files, plant)
    log = os.path.join(work, "sby.log")
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", sby], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=dict(os.environ, OMP_NUM_THREADS="1"))
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Stop the prover with sby, which leads its session
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "undecided", f"no verdict in {limit} s", time.monotonic() - started
    seconds = time.monotonic() - started
    with open(log) as stream:
        verdicts = DONE.findall(stream.read())
    if not verdicts:
        return "error", "no verdict line in the log", seconds
    verdict = verdicts[-1]
    if verdict == "PASS":
        return ("proved" if proof["depth"] is None else "passed"), "PASS", seconds
    if verdict == "FAIL":
        return "counterexample", "FAIL", seconds
    return "error", verdict, seconds


def planted(plant):
    """A planted change as a record: a change of the speed grade's copy or of the parameters, and its outcome"""
    if isinstance(plant, tuple):
        return {"change": plant, "expect": "counterexample"}
    return plant


def describe(plant):
    if plant.get("change") is not None:
        text = f"planted change {plant['change'][0]}"
    else:
        text = "parameters " + ", ".join(f"{key}={value}" for key, value in plant["params"].items())
    if plant.get("reason"):
        text += f" ({plant['reason']})"
    return text


def scope(proof):
    if proof.get("induction"):
        text = f"unbounded, induction over {proof['induction']} cycles with relational lemmas"
    elif proof["depth"] is None:
        text = "unbounded"
    else:
        text = f"bounded, depth {proof['depth']} cycles from reset"
    if proof["unit"] == "amla_sort_stage_memory" and proof["params"]["LEVEL"] < 5:
        text += f", reduced instance (LEVEL {proof['params']['LEVEL']}, not a stage of the sorter)"
    return text


def write_table(rows, path):
    """Write the results as a reStructuredText list table"""
    head = ["Proof", "Released and speed grade unit", "Latency offset", "Scope", "Ports compared",
            "Assumed", "Verdict", "Time"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "build", "1g6", "rtl"),
                        help="the speed grade's patched RTL (make 1g6-rtl)")
    parser.add_argument("--released", default=os.path.join(ROOT, "rtl"),
                        help="the one-lane block's RTL that the units are compared with")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "1g6", "proofs"))
    parser.add_argument("--selftest", action="store_true", help="run each proof on its planted changes")
    parser.add_argument("--jobs", type=int, default=2, help="proofs side by side, one thread each")
    parser.add_argument("--limit", type=int, default=3600, help="seconds for each proof")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    options = parser.parse_args()

    rtl = os.path.abspath(options.rtl)
    if not os.path.isfile(os.path.join(rtl, "files.f")):
        sys.exit(f"proofs: {rtl} holds no patched RTL; run make 1g6-rtl")
    global RELEASED
    RELEASED = os.path.abspath(options.released)
    if not os.path.isfile(os.path.join(RELEASED, "files.f")):
        sys.exit(f"proofs: {RELEASED} holds no RTL file list")
    for tool in ("sby", "yosys", "yosys-abc", "yices-smt2"):
        if shutil.which(tool) is None:
            sys.exit(f"proofs: {tool} is not on PATH")
    table = [proof for proof in proofs() if not options.names or proof["name"] in options.names]
    unknown = set(options.names) - {proof["name"] for proof in table}
    if unknown:
        sys.exit(f"proofs: no proof named {', '.join(sorted(unknown))}")

    # One run for each proof, or for each planted change
    build = os.path.abspath(options.build)
    # A self-test-only proof runs as a proof in the self-test and not in
    # the proofs' run
    runs = []
    for proof in table:
        if options.selftest:
            if proof.get("selftest_only"):
                runs.append((proof, proof["name"], None))
            for number, plant in enumerate(proof["plants"], 1):
                runs.append((proof, f"{proof['name']}.{number}", planted(plant)))
        elif not proof.get("selftest_only"):
            runs.append((proof, proof["name"], None))
    mode = "selftest" if options.selftest else "proofs"

    failed = []
    rows = []
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run, proof, os.path.join(build, mode, name), rtl, plant, options.limit)
                for proof, name, plant in runs]
        for (proof, name, plant), job in zip(runs, jobs):
            outcome, detail, seconds = job.result()
            wanted = ("proved", "passed") if plant is None else (plant["expect"],)
            ok = outcome in wanted
            note = "" if ok else f" -- expected {' or '.join(wanted)}"
            print(f"proofs: {name}: {outcome} ({detail}, {seconds:.0f} s){note}", flush=True)
            if not ok:
                failed.append(name)
            edits = changed(proof, rtl)
            copy = proof.get("copy", "released")
            unit = f"``{copy}_{proof['unit']}`` against ``{proof['unit']}``"
            if copy is None:
                unit = f"``{proof['unit']}`` alone"
            elif copy != "released":
                unit += " (speed grade copy with one mutant)"
            elif not edits:
                unit += " (speed grade copy unchanged)"
            rows.append([name, unit, proof["offset"], scope(proof), proof["ports"], proof["assumed"],
                         outcome if plant is None else f"{outcome} on {describe(plant)}",
                         f"{seconds:.0f} s"])
            results.append({"name": name, "unit": proof["unit"], "changed": edits, "params": proof["params"],
                             "scope": scope(proof), "outcome": outcome, "detail": detail,
                             "seconds": round(seconds, 1), "plant": plant})

    os.makedirs(build, exist_ok=True)
    write_table(rows, os.path.join(build, f"{mode}.rst"))
    with open(os.path.join(build, f"{mode}.json"), "w") as stream:
        json.dump(results, stream, indent=1)
    print(f"proofs: {mode}: {len(runs) - len(failed)} of {len(runs)} as expected; table in {build}/{mode}.rst")
    if failed:
        print(f"proofs: {mode}: not as expected: {', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
