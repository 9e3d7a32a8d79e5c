#!/usr/bin/env python3
"""Top-level smoke test"""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import amla_model as model  # noqa: E402
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "lane", "top")))


def triangles(generator, count, first_id, origin, scale):
    result = []
    for index in range(count):
        centre = [origin + generator.uniform(0.1, 0.9) * scale for axis in range(3)]
        data = []
        for vertex in range(3):
            for axis in range(3):
                data.append(model.float_bits(centre[axis] + generator.uniform(-0.02, 0.02) * scale))
        result.append((first_id + index, data))
    return result


def scenario(seed, lanes):
    """Return register writes, the beats of each lane, the expected lines and the registers to read back."""
    generator = random.Random(seed)
    writes = [(0x010, 0x3)]
    beats = [[], []]
    lines = []
    reads = {}
    done = 0
    errors = 0
    builds = [(0, 2, 20, 0.0, 0), (1, 5, 7, 4.0, 2), (0, 6, 1, -2.0, 1), (1, 1, 33, 1.5, -3)]
    for number, (lane, tag, count, origin, exponent) in enumerate(builds):
        descriptor = model.Descriptor([model.float_bits(origin)] * 3, exponent & 0xFF,
                                      0x00100000 + 0x4000 * number, 0x00800000 + 0x400 * number)
        slot = 0x100 + 0x20 * tag
        for offset, word in enumerate(descriptor.words()):
            if offset != 3:
                writes.append((slot + 4 * offset, word))
        writes.append((slot + 0xC, 0x80000000 | descriptor.extent))
        chunk = triangles(generator, count, 0x1000 * (number + 1), origin, 2.0 ** exponent)

        # Send every chunk on lane 0 when there is one lane
        for index, (identity, data) in enumerate(chunk):
            beats[lane % lanes].append((tag, identity, data, index == count - 1))
        build = model.Build(descriptor, chunk)
        lines += build.lines()
        done |= 1 << tag
        reads[0x118 + 0x20 * tag] = build.node_count

    # A chunk on an unarmed tag is dropped with the not-armed error
    for index, (identity, data) in enumerate(triangles(generator, 3, 0x9000, 0.0, 1.0)):
        beats[0].append((3, identity, data, index == 2))
    errors |= model.NOT_ARMED << (3 * 3)
    reads[0x008] = done
    reads[0x00C] = errors
    reads[0x014] = 3
    reads[0x004] = 0
    return writes, beats, lines, reads


def write_files(seed, lanes, folder):
    writes, beats, lines, reads = scenario(seed, lanes)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "writes.hex"), "w") as stream:
        for address, word in writes:
            stream.write(f"{address:08x}{word:08x}\n")
    for lane in range(2):
        with open(os.path.join(folder, f"beats{lane}.hex"), "w") as stream:
            for tag, identity, data, last in beats[lane]:
                word = 0
                for position, bits in enumerate(data):
                    word |= bits << (32 * position)
                word |= identity << 288 | tag << 320 | int(last) << 323
                stream.write(f"{word:082x}\n")
    with open(os.path.join(folder, "lines.hex"), "w") as stream:
        for address, line in lines:
            stream.write(f"{line | address << 512:0136x}\n")
    with open(os.path.join(folder, "reads.hex"), "w") as stream:
        for address, word in sorted(reads.items()):
            stream.write(f"{address:08x}{word:08x}\n")
    counts = f"+writes={len(writes)} +beats0={len(beats[0])} +beats1={len(beats[1])}"
    counts += f" +lines={len(lines)} +reads={len(reads)}"
    return counts.split()


def passed(output):
    return "1 passed, 0 failed" in output.splitlines()


def simulate(sources, seed, lanes, folder, counts):
    print(f"top: LANES={lanes}: running the simulator, seed {seed}", flush=True)
    command = [*simulator.command(), *sources, "--top", "amla_bvh_smoke_tb", f"-GLANES={lanes}",
               "--seed", str(seed), f"+folder={folder}", *counts]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result.returncode == 0 and passed(result.stdout)


def verilate(sources, lanes, folder, counts):
    # Compile the model without C++ optimisation, because the run is short and -Os takes minutes at two lanes
    print(f"top: LANES={lanes}: building in Verilator", flush=True)
    model_folder = os.path.join(folder, "verilated")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "amla_bvh_smoke_tb", f"-GLANES={lanes}", "-Mdir", model_folder,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return False
    print(f"top: LANES={lanes}: running the Verilator build", flush=True)
    binary = os.path.join(model_folder, "Vamla_bvh_smoke_tb")
    result = subprocess.run([binary, f"+folder={folder}", *counts], cwd=folder, capture_output=True, text=True)
    print(result.stdout[-1500:], result.stderr[-1500:])
    return result.returncode == 0 and passed(result.stdout)


def main():
    parser = argparse.ArgumentParser(description="Top-level smoke test")
    parser.add_argument("seed", type=int, nargs="?", default=1)
    parser.add_argument("--lanes", type=int, choices=(1, 2), action="append",
                        help="lane count of the top (repeat for both; default 1 and 2)")
    parser.add_argument("--no-verilator", action="store_true", help="run the simulator only")
    arguments = parser.parse_args()

    sources = [os.path.join(ROOT, line.strip()) for line in open(os.path.join(ROOT, "rtl", "files.f")) if line.strip()]
    macros = os.path.join(ROOT, "sim", "macros")
    sources += [os.path.join(macros, name) for name in sorted(os.listdir(macros))]
    sources.append(os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_L.v"))
    sources.append(os.path.join(HERE, "amla_bvh_smoke_tb.sv"))

    results = {}
    for lanes in arguments.lanes or [1, 2]:
        folder = os.path.join(BUILD, f"lanes{lanes}")
        counts = write_files(arguments.seed, lanes, folder)
        print(f"top: LANES={lanes}: scenario written to {folder}: {' '.join(counts)}", flush=True)
        results[lanes] = simulate(sources, arguments.seed, lanes, folder, counts)
        if not arguments.no_verilator:
            results[lanes] = verilate(sources, lanes, folder, counts) and results[lanes]
        print(f"top: LANES={lanes}:", "passed" if results[lanes] else "FAILED", flush=True)

    passes = sum(results.values())
    print(f"top: {passes} passed, {len(results) - passes} failed")
    return 0 if passes == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
