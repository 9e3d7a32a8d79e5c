#!/usr/bin/env python3
"""Smoke test of the top level: a few small chunks through both lanes, checked against the reference model."""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import amla_model as model  # noqa: E402
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "lane", "top")))
HERE = os.path.dirname(os.path.abspath(__file__))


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


def scenario(seed):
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
        for index, (identity, data) in enumerate(chunk):
            beats[lane].append((tag, identity, data, index == count - 1))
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


def write_files(seed):
    writes, beats, lines, reads = scenario(seed)
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "writes.hex"), "w") as stream:
        for address, word in writes:
            stream.write(f"{address:08x}{word:08x}\n")
    for lane in range(2):
        with open(os.path.join(BUILD, f"beats{lane}.hex"), "w") as stream:
            for tag, identity, data, last in beats[lane]:
                word = 0
                for position, bits in enumerate(data):
                    word |= bits << (32 * position)
                word |= identity << 288 | tag << 320 | int(last) << 323
                stream.write(f"{word:082x}\n")
    with open(os.path.join(BUILD, "lines.hex"), "w") as stream:
        for address, line in lines:
            stream.write(f"{line | address << 512:0136x}\n")
    with open(os.path.join(BUILD, "reads.hex"), "w") as stream:
        for address, word in sorted(reads.items()):
            stream.write(f"{address:08x}{word:08x}\n")
    counts = f"+writes={len(writes)} +beats0={len(beats[0])} +beats1={len(beats[1])}"
    counts += f" +lines={len(lines)} +reads={len(reads)}"
    return counts.split()


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    counts = write_files(seed)
    print(f"top: scenario written to {BUILD}: {' '.join(counts)}")
    sources = [os.path.join(ROOT, line.strip()) for line in open(os.path.join(ROOT, "rtl", "files.f")) if line.strip()]
    models = [os.path.join(ROOT, "sim", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "sim", "macros")))]
    models.append(os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_L.v"))
    bench = os.path.join(HERE, "amla_bvh_smoke_tb.sv")
    passed = True

    print("top: running the simulator, seed", seed)
    command = [*simulator.command(), *models, *sources, bench, "--top", "amla_bvh_smoke_tb", "--seed", str(seed),
               f"+folder={BUILD}", *counts]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    passed = passed and result.returncode == 0 and "1 passed, 0 failed" in result.stdout

    if "--no-verilator" not in sys.argv:
        print("top: building in Verilator")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "amla_bvh_smoke_tb", "-Mdir", os.path.join(BUILD, "verilated"),
                   *models, *sources, bench]
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stderr[-3000:])
            passed = False
        else:
            binary = os.path.join(BUILD, "verilated", "Vamla_bvh_smoke_tb")
            result = subprocess.run([binary, f"+folder={BUILD}", *counts], cwd=BUILD, capture_output=True, text=True)
            print(result.stdout[-1500:])
            passed = passed and "1 passed, 0 failed" in result.stdout

    print("top:", "passed" if passed else "FAILED")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
