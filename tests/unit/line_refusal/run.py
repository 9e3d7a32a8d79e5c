#!/usr/bin/env python3
"""Line refusal test of the two-lane top"""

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
import geometry  # noqa: E402
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "tests", "unit", "line_refusal")))
LENGTHS = [32, 64, 100, 128, 150, 200, 255, 256]
WORKLOADS = ["tilted plane", "sphere", "heightfield", "random points", "axis-aligned plane"]
TAGS_PER_LANE = 4


def chunk(generator, length):
    """Return the triangles and scene descriptor of one chunk, with a few triangles repeated."""
    workload = generator.choice(WORKLOADS)
    triangles = geometry.to_bits(geometry.WORKLOADS[workload](random.Random(generator.randrange(1 << 30))))
    triangles = triangles[:length]

    # Repeat some triangles so that equal keys give leaf records
    for _ in range(generator.randrange(length // 16 + 1)):
        index = generator.randrange(1, length)
        triangles[index] = triangles[index - 1]
    return triangles, geometry.scene_descriptor(triangles)


def scenario(seed, rounds):
    generator = random.Random(f"line refusal {seed}")
    plan = []
    builds = 0
    for round_number in range(rounds):
        writes = []
        reads = [(0x008, (1 << (2 * TAGS_PER_LANE)) - 1), (0x00C, 0)]
        beats = [[], []]
        lines = []
        for lane in range(2):
            for turn in range(TAGS_PER_LANE):
                tag = TAGS_PER_LANE * lane + turn
                length = generator.choice(LENGTHS)
                triangles, scene = chunk(generator, length)
                descriptor = model.Descriptor(scene.origin, scene.extent, 0x00100000 + 0x4000 * builds,
                                              0x00800000 + 0x400 * builds)
                builds += 1
                slot = 0x100 + 0x20 * tag
                for offset, word in enumerate(descriptor.words()):
                    if offset != 3:
                        writes.append((slot + 4 * offset, word))
                writes.append((slot + 0xC, 0x80000000 | descriptor.extent))

                identities = [0x40000000 | round_number << 12 | lane << 11 | turn << 8 | index
                              for index in range(length)]
                for index, data in enumerate(triangles):
                    beats[lane].append((tag, identities[index], data, index == length - 1))
                build = model.Build(descriptor, list(zip(identities, triangles)))
                primitive = set(address for address, _ in build.lines()[build.node_count:])
                for address, line in build.lines():
                    lines.append((lane, address in primitive, address, line))
                reads.append((0x118 + 0x20 * tag, build.node_count))
        plan.append((writes, reads, beats, lines))
    return plan


def write_files(plan, folder):
    os.makedirs(folder, exist_ok=True)
    streams = {name: open(os.path.join(folder, f"{name}.hex"), "w")
               for name in ("rounds", "writes", "reads", "beats0", "beats1", "lines", "ids")}
    totals = {"lines": 0, "ids": 0}
    for writes, reads, beats, lines in plan:
        counts = [len(writes), len(reads), len(beats[0]), len(beats[1]), len(lines)]
        streams["rounds"].write("".join(f"{count:08x}" for count in reversed(counts)) + "\n")
        for address, word in writes:
            streams["writes"].write(f"{address:08x}{word:08x}\n")
        for address, word in reads:
            streams["reads"].write(f"{address:08x}{word:08x}\n")
        for lane in range(2):
            for tag, identity, data, last in beats[lane]:
                word = int(last) << 323 | tag << 320 | identity << 288
                for position, bits in enumerate(data):
                    word |= bits << (32 * position)
                streams[f"beats{lane}"].write(f"{word:081x}\n")
                streams["ids"].write(f"{identity:08x}\n")
                totals["ids"] += 1
        for lane, primitive, address, line in lines:
            streams["lines"].write(f"{lane << 545 | int(primitive) << 544 | address << 512 | line:0137x}\n")
            totals["lines"] += 1
    for stream in streams.values():
        stream.close()
    return [f"+rounds={len(plan)}", f"+lines={totals['lines']}", f"+ids={totals['ids']}"]


def main():
    parser = argparse.ArgumentParser(description="Line refusal test of the two-lane top")
    parser.add_argument("seeds", type=int, nargs="*", default=list(range(1, 9)))
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list, relative to the repository root")
    parser.add_argument("--lanes", type=int, choices=(2,), help="override LANES of the top (the released RTL)")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of four chunks on each lane")
    parser.add_argument("--drop", type=int, default=0, help="percent of cycles with node_ready low for one cycle")
    parser.add_argument("--gap", type=int, default=0, help="percent of cycles with no beat shown between beats")
    parser.add_argument("--hold", type=int, default=0, help="cycles of node_ready low at the start of every 4,000")
    arguments = parser.parse_args()

    sources = ["-f", os.path.join(ROOT, arguments.files)]
    macros = os.path.join(ROOT, "sim", "macros")
    sources += [os.path.join(macros, name) for name in sorted(os.listdir(macros))]
    sources += [os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_L.v"), os.path.join(HERE, "amla_line_refusal_tb.sv")]
    defines = [f"+define+AMLA_LANES={arguments.lanes}"] if arguments.lanes else []
    print(f"refusal: RTL from {arguments.files}" + (f", LANES = {arguments.lanes}" if arguments.lanes else ""),
          flush=True)

    passes = 0
    for seed in arguments.seeds:
        folder = os.path.join(BUILD, f"seed{seed}")
        counts = write_files(scenario(seed, arguments.rounds), folder)
        print(f"refusal: seed {seed}: scenario in {folder}: {' '.join(counts)}", flush=True)
        command = [*simulator.command(), *defines, *sources, "--top", "amla_line_refusal_tb", "--seed", str(seed),
                   f"+folder={folder}", f"+drop={arguments.drop}",
                   f"+gap={arguments.gap}", f"+hold={arguments.hold}", *counts]
        with open(os.path.join(folder, "run.log"), "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        with open(os.path.join(folder, "run.log"), errors="replace") as log:
            output = log.read().splitlines()
        errors = [line for line in output if "ERROR" in line or "Error" in line]
        for line in errors[:5]:
            print(f"refusal: seed {seed}: {line}")
        for line in output:
            if line.startswith("refusal: ") and ("alternated" in line or "bubbles" in line):
                print(f"refusal: seed {seed}: {line[9:]}")
        passed = result.returncode == 0 and "REFUSAL PASS" in output
        print(f"refusal: seed {seed}:", "passed" if passed else f"FAILED, see {folder}/run.log", flush=True)
        passes += passed

    print(f"refusal: {passes} passed, {len(arguments.seeds) - passes} failed")
    return 0 if passes == len(arguments.seeds) else 1


if __name__ == "__main__":
    sys.exit(main())
