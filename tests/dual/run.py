#!/usr/bin/env python3
"""Runner of the derivative's own top-level testbench"""

import argparse
import glob
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import simulator  # noqa: E402
import geometry  # noqa: E402
from amla_model import Build, Descriptor, float_bits, line_words, MAGIC, CHUNK_LIMIT  # noqa: E402
from generate import key_of_digits, point_at_key  # noqa: E402

RUNS = ["descriptor_edge", "descriptor_held", "descriptor_queue", "bubbles", "bubbles_records", "bubbles_burst",
        "capture", "capture_mix", "jobs", "jobs_held", "encoder_waiting", "rate"]
SEEDS = {"descriptor_held": list(range(1, 9)), "descriptor_queue": list(range(1, 5))}
DEFAULT_FILES = "build/dual/rtl/files.f"
PERIOD = "+period_ns=0.714"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
SUMMARY = re.compile(r"^(FIGURE|GAPS|BUBBLES|EDGE|CHUNKS|QUEUE) ")
TOP = "amla_dual_tb"

# Chunk sets
BUDGET_LINES = (127, 134)
RECORD_LINES = (110, 126)
BURST_LINES = (120, 134)
BURST_CHUNKS = 24
MIX_LINES = (60, 90)
MIX_CHUNKS = 384
CORNER_EVERY = 96
SURFACES = ["tilted plane", "sphere", "heightfield", "axis-aligned plane"]
FIXED_BOX = Descriptor([float_bits(0.0)] * 3, 10, 0, 0)
QUEUE_LEAD = 1
WAITING_CHUNKS = 16


class Chunk:
    def __init__(self, lane, group, triangles, descriptor):
        self.lane = lane
        self.group = group
        self.triangles = triangles
        self.descriptor = descriptor
        self.build = Build(descriptor, triangles)


def identified(triangles, lane, number):
    return [(lane << 31 | (number & 0x7FFF) << 16 | index, data) for index, data in enumerate(triangles)]


def surface_chunk(lane, group, number):
    workload = SURFACES[number % len(SURFACES)]
    rng = random.Random(f"dual {workload} {lane} {number}")
    triangles = geometry.to_bits(geometry.WORKLOADS[workload](rng))
    return Chunk(lane, group, identified(triangles, lane, number), geometry.scene_descriptor(triangles))


def lines_of(chunk):
    return chunk.build.node_count + len(chunk.build.prim_lines)


def keyed_chunk(lane, group, number, keys):
    return Chunk(lane, group, identified([point_at_key(key) for key in keys], lane, number), FIXED_BOX)


def dense_chunk(lane, group, number, lines):
    """Full chunk of equal-key pairs or of clusters of such pairs, whose tree has the given range of lines."""
    rng = random.Random(f"dual dense {lane} {number}")
    clusters = number % 2 == 1
    runs = (1, 2, 2, 3) if lines[1] > RECORD_LINES[1] else (1, 1, 2, 3)
    while True:
        keys = []
        while len(keys) < CHUNK_LIMIT:
            key = rng.getrandbits(30)
            if clusters:
                # a cluster shares every digit above the lowest
                for _ in range(rng.randrange(4, 9)):
                    keys += [key ^ rng.getrandbits(3)] * 2
            else:
                keys += [key] * rng.choice(runs)
        keys = keys[:CHUNK_LIMIT]
        rng.shuffle(keys)
        chunk = keyed_chunk(lane, group, number, keys)
        if lines[0] <= lines_of(chunk) <= lines[1]:
            return chunk


def deep_chunk(lane, group, number, lines):
    """Deep tree of 60 to 200 triangles, filled up to a full chunk with uniform keys.

    The deep part branches two or three ways at each of the ten levels, and most of its leaves hold a pair of
    equal keys."""
    rng = random.Random(f"dual deep {lane} {number}")
    while True:
        size = rng.randrange(60, 201)
        fanout = [rng.choice((2, 3)) for _ in range(10)]
        keys = []

        def branch(level, prefix):
            if len(keys) >= size:
                return
            if level < 0:
                keys.extend([prefix] * rng.choice((1, 2, 2, 2)))
                return
            for digit in rng.sample(range(8), fanout[level]):
                branch(level - 1, prefix | digit << 3 * level)

        branch(9, 0)
        keys = keys[:size]
        keys += [rng.getrandbits(30) for _ in range(CHUNK_LIMIT - size)]
        rng.shuffle(keys)
        chunk = keyed_chunk(lane, group, number, keys)
        if lines[0] <= lines_of(chunk) <= lines[1]:
            return chunk


def burst_chunk(lane, group, number, lines):
    """Deep tree of 90 to 180 triangles at the low keys, the rest of a full chunk on the highest key.

    Nearly every line of the tree closes within the first part of the sorted stream, and the rest of the chunk
    adds only its primitive lines and top nodes."""
    rng = random.Random(f"dual burst {lane} {number} b")
    while True:
        size = rng.randrange(90, 181)
        fanout = [rng.choice((2, 3)) for _ in range(10)]
        keys = []

        def branch(level, prefix):
            if len(keys) >= size:
                return
            if level < 0:
                keys.extend([prefix] * rng.choice((1, 2, 2, 2)))
                return
            digits = range(4) if level == 9 else range(8)
            for digit in rng.sample(digits, min(fanout[level], len(digits))):
                branch(level - 1, prefix | digit << 3 * level)

        branch(9, 0)
        keys = keys[:size]
        keys += [(1 << 30) - 1] * (CHUNK_LIMIT - size)
        rng.shuffle(keys)
        chunk = keyed_chunk(lane, group, number, keys)
        if lines[0] <= lines_of(chunk) <= lines[1]:
            return chunk


def paired_surface_chunk(lane, group, number, lines, workloads=SURFACES):
    """Surface patch in its own scene box with some triangles sent twice, whose tree has a line count drawn from
    the given range.

    Each repeated triangle shares its key with the one before it, so it adds a leaf record."""
    workload = workloads[number % len(workloads)]
    rng = random.Random(f"dual paired {workload} {lane} {number}")
    goal = rng.randint(*lines)
    while True:
        triangles = geometry.to_bits(geometry.WORKLOADS[workload](rng))
        repeats = 0
        for _ in range(12):
            data = list(triangles)
            for index in rng.sample(range(1, len(data)), repeats):
                data[index] = data[index - 1]
            chunk = Chunk(lane, group, identified(data, lane, number), geometry.scene_descriptor(data))
            count = lines_of(chunk)
            if lines[0] <= count <= lines[1] and abs(count - goal) <= 3:
                return chunk
            repeats = max(0, min(len(data) - 1, repeats + goal - count))


def corner_chunk(lane, group, number):
    """Spread points whose ten lowest keys are those of the keyed chunk of the capture run, at a random base."""
    rng = random.Random(f"dual corner {number}")
    base = rng.randrange(64) * 4096
    spread = set()
    while len(spread) < CHUNK_LIMIT - 10:
        spread.add(rng.randrange(base + 4096, 1 << 30))
    keys = [base + key for key in list(range(9)) + [16]] + sorted(spread)
    rng.shuffle(keys)
    return keyed_chunk(lane, group, number, keys)


def capture_chunk(lane, group, number, order):
    """Keys 0 to 8, 16 and 4096 to 246 x 4096, in ascending, descending or shuffled order.

    Its tree has 53 lines."""
    keys = list(range(9)) + [16] + [(index + 1) * 4096 for index in range(246)]
    if order == "descending":
        keys.reverse()
    elif order == "shuffled":
        random.Random(f"dual capture {number}").shuffle(keys)
    return keyed_chunk(lane, group, number, keys)


def quad_chunk(lane, group, number, s, t, k, corner):
    """First 200 triangles of a patch of quads, sixteen to a row, in the fixed scene box.

    Quad q sits at column x = q mod 16 and row y = q div 16 and gives the triangles (c0, c1, c2) and (c0, c2, c3),
    with c0 = P(x, y), c1 = P(x + 1, y), c2 = P(x + 1, y + 1), c3 = P(x, y + 1) and
    P(a, b) = (x0 + a s, y0 + b s cos t, z0 + b s sin t + a s k), each coordinate plus 0.5."""
    x0, y0, z0 = corner

    def point(a, b):
        return (x0 + a * s, y0 + b * s * math.cos(t), z0 + b * s * math.sin(t) + a * s * k)

    triangles = []
    quad = 0
    while len(triangles) < 200:
        x, y = quad % 16, quad // 16
        c0, c1, c2, c3 = point(x, y), point(x + 1, y), point(x + 1, y + 1), point(x, y + 1)
        for triangle in ((c0, c1, c2), (c0, c2, c3)):
            triangles.append([float_bits(value + 0.5) for vertex in triangle for value in vertex])
        quad += 1
    return Chunk(lane, group, identified(triangles[:200], lane, number), FIXED_BOX)


def box_chunk(lane, group, number):
    """Full chunk of triangles in small random boxes of the fixed scene box."""
    rng = random.Random(f"dual box {lane} {number}")
    triangles = []
    for _ in range(CHUNK_LIMIT):
        corner = [rng.uniform(0.0, 1020.0) for _ in range(3)]
        triangles.append([float_bits(value + rng.uniform(0.0, 3.0)) for _ in range(3) for value in corner])
    return Chunk(lane, group, identified(triangles, lane, number), FIXED_BOX)


def waiting_keys(top, first, repeat):
    """Keys of one unit of a waiting chunk, with digit 9 at top and digit 8 at first and first + 1."""
    keys = []

    # Five full nodes in five steps
    for level in range(7, 2, -1):
        upper = {digit: 7 for digit in range(level + 1, 8)}
        keys += [key_of_digits({9: top, 8: first, **upper, level: value}) for value in range(7)]
    upper = {digit: 7 for digit in range(3, 8)}
    keys += [key_of_digits({9: top, 8: first, **upper, 2: value}) for value in range(8)]
    if repeat:
        keys.append(keys[0])

    # Two-slot node at level 2
    keys += [key_of_digits({9: top, 8: first + 1, 3: 0, 2: value}) for value in range(7)]
    keys += [key_of_digits({9: top, 8: first + 1, 3: 0, 2: 7, 1: value}) for value in range(2)]

    # Four-slot, two-slot and spilled nodes at level 1
    for cell, count in enumerate((3, 3, 4, 2, 1)):
        keys += [key_of_digits({9: top, 8: first + 1, 3: 1, 1: cell, 0: value}) for value in range(count)]
    return keys


def waiting_chunk(lane, group, number):
    """Three units of keys whose node boxes wait behind leaf writes, then 48 single keys.

    A unit first closes five full nodes in five steps: seven single keys stay open at each of levels 7 to 3 until
    a full level-2 set closes them. The encoder is still busy with them when the unit's next four nodes are in
    the job queue: a two-slot node at level 2, then a four-slot node, a two-slot node and a spill at level 1,
    each of whose own boxes goes to the memory of the same leaf parity. The encoder takes the four back to back
    while the leaf writes alternate between the memories. The first box waits for a leaf write, the next two
    wait while the box before them is written, and the spill's box is due while the box of the two-slot node
    still waits. Bit u of the number repeats the first key of unit u, which moves the rest of the chunk by one
    cycle against the leaf writes. The single keys keep the leaf writes going through the last unit."""
    keys = []
    for unit in range(3):
        keys += waiting_keys(number % 2, 2 * unit, (number >> unit) & 1)
    keys += [key_of_digits({9: number % 2, 8: 7, 2: high, 1: low}) for high in range(6) for low in range(8)]
    return keyed_chunk(lane, group, number, keys)


def edge_chunk(number):
    """Eight triangles in three pairs of equal keys and two single keys, so that the tree has several nodes."""
    rng = random.Random(f"dual edge {number}")
    keys = [rng.getrandbits(30) for _ in range(5)]
    keys = keys[:3] + keys
    rng.shuffle(keys)
    return Chunk(0, 0, identified([point_at_key(key) for key in keys], 0, number), FIXED_BOX)


def small_chunk(lane, number, rng, count=None):
    """Chunk of 2 to 40 triangles, or of count, in the fixed scene box, many of them in pairs of equal keys.

    Pairs become leaf records, so the chunks send many lines for their length and fill the node port."""
    if count is None:
        count = rng.randrange(2, 5) if rng.random() < 0.4 else rng.randrange(5, 41)
    corner = [rng.randrange(0, 960) for _ in range(3)]
    triangles = []
    while len(triangles) < count:
        cells = [value + rng.randrange(64) for value in corner]
        vertices = [[cell + rng.uniform(0.1, 0.9) for cell in cells] for _ in range(3)]
        triangle = [float_bits(value) for vertex in vertices for value in vertex]
        triangles += [triangle] * rng.choice((1, 2, 2))
    return Chunk(lane, 0, identified(triangles[:count], lane, number), FIXED_BOX)


def chunks_of(name):
    chunks = []
    if name == "descriptor_edge":
        chunks = [edge_chunk(number) for number in range(8)]
    elif name == "descriptor_held":
        rng = random.Random("dual descriptor_held")
        chunks = [small_chunk(lane, number, rng) for number in range(800) for lane in range(2)]
    elif name == "descriptor_queue":
        rng = random.Random("dual descriptor_queue")
        for lane in range(2):
            number = 0
            while number < 200:
                # A one-triangle chunk in set 1 waits for an idle lane, and the next chunk follows it at once
                if rng.random() < 0.3:
                    chunks.append(small_chunk(lane, number, rng, 1))
                    chunks[-1].group = QUEUE_LEAD
                    number += 1
                count = rng.choice((1, 2, 3)) if rng.random() < 0.5 else rng.randrange(4, 41)
                chunks.append(small_chunk(lane, number, rng, count))
                number += 1
    elif name in ("bubbles", "bubbles_records"):
        # Sets 0 to 2 on both lanes at once, near the port's budget
        lines = BUDGET_LINES if name == "bubbles" else RECORD_LINES
        first = 0 if name == "bubbles" else 1000
        chunks = [dense_chunk(lane, 0, first + number, lines) for number in range(24) for lane in range(2)]
        chunks += [deep_chunk(lane, 1, first + number, lines) for number in range(24) for lane in range(2)]
        chunks += [paired_surface_chunk(lane, 2, first + number, lines) for number in range(24) for lane in range(2)]
        if name == "bubbles":
            chunks += [surface_chunk(lane, 3, 100 + number) for number in range(24) for lane in range(2)]
    elif name == "bubbles_burst":
        # Both lanes at once, each tree's lines closing early in its chunk
        chunks = [burst_chunk(lane, 0, 2000 + number, BURST_LINES) for number in range(BURST_CHUNKS)
                  for lane in range(2)]
    elif name == "capture":
        # Two nodes for one capture port at the start of each chunk behind the keyed one
        for number, order in enumerate(("ascending", "descending", "shuffled")):
            if number == 0:
                chunks.append(surface_chunk(0, 0, 300))
            chunks.append(capture_chunk(0, 1, 310 + number, order))
            chunks.append(surface_chunk(0, 0, 301 + number))
    elif name == "capture_mix":
        mix = list(SURFACES) + ["random points", "strand along x", "strand along y", "strand along z"]
        for number in range(MIX_CHUNKS):
            if number % CORNER_EVERY == CORNER_EVERY // 2 - 1:
                chunks.append(corner_chunk(0, 1, 400 + number))
            else:
                chunks.append(paired_surface_chunk(0, 0, 400 + number, MIX_LINES, mix))
    elif name == "jobs":
        # Two quad patches whose top nodes close as the next chunk starts, then two full chunks
        chunks = [quad_chunk(0, 0, 500, 1024 / 63, 0.21, 32 / 300, (177, 3, 232)),
                  quad_chunk(0, 0, 501, 1024 / 36, 0.54, 80 / 300, (149, 61, 313)),
                  box_chunk(0, 1, 502), box_chunk(0, 1, 503)]
    elif name == "jobs_held":
        # Lane 0 alone with the node port held off at random, so that the job queue fills behind dense trees
        chunks = [dense_chunk(0, 0, 3000 + number, (90, 134)) for number in range(40)]
        chunks += [deep_chunk(0, 1, 3000 + number, (90, 134)) for number in range(40)]
    elif name == "encoder_waiting":
        # Lane 0 alone, so that the one-lane RTL runs it too
        chunks = [waiting_chunk(0, 0, number) for number in range(WAITING_CHUNKS)]
    elif name == "rate":
        chunks = [surface_chunk(lane, 0, 200 + number) for number in range(14) for lane in range(2)]
    return chunks


def write_cases(name, path):
    chunks = chunks_of(name)
    with open(path, "w") as output:
        output.write(f"// generated by tests/dual/run.py for the run {name}, expected lines from the reference model\n")
        output.write(f"{MAGIC:08X}\n{len(chunks):08X}\n")
        for number, chunk in enumerate(chunks):
            build = chunk.build
            output.write(f"// chunk {number}: lane {chunk.lane} set {chunk.group} {len(chunk.triangles)} triangles, "
                         f"{build.node_count} nodes, {len(build.prim_lines)} primitive lines\n")
            words = [chunk.lane << 24 | chunk.group << 16 | len(chunk.triangles)]
            words += list(chunk.descriptor.origin) + [chunk.descriptor.extent]
            words += [build.node_count, len(build.prim_lines)]
            for identifier, data in chunk.triangles:
                words += [identifier] + list(data)
            for line in build.node_lines + build.prim_lines:
                words += line_words(line)
            output.write("".join(f"{word & 0xFFFFFFFF:08X}\n" for word in words))
    lines = [chunk.build.node_count + len(chunk.build.prim_lines) for chunk in chunks]
    print(f"dual: {name}: {len(chunks)} chunks, {min(lines)} to {max(lines)} lines each, in {path}", flush=True)


def resolve_files(files, build):
    """File list with absolute paths, each entry taken from the folder that the list was written for."""
    listed = []
    with open(files) as stream:
        for line in stream:
            entry = line.split("//")[0].split("#")[0].strip()
            if entry:
                listed.append(entry)
    if not listed:
        sys.exit(f"dual: {files} lists no file")
    base = os.path.dirname(os.path.abspath(files))
    while not os.path.isfile(os.path.join(base, listed[0])):
        if base == os.path.dirname(base):
            sys.exit(f"dual: cannot find {listed[0]} above {files}")
        base = os.path.dirname(base)
    resolved = [entry if os.path.isabs(entry) else os.path.join(base, entry) for entry in listed]
    missing = [entry for entry in resolved if not os.path.isfile(entry)]
    if missing:
        sys.exit(f"dual: missing sources: {' '.join(missing)}")
    path = os.path.join(build, "files.f")
    with open(path, "w") as output:
        output.write("\n".join(resolved) + "\n")
    print(f"dual: RTL from {files} ({base})", flush=True)
    return path


def run(command, name, seed, cases, build):
    label = name if name not in SEEDS else f"{name} seed {seed}"
    log = os.path.join(build, f"{name}-{seed}.log")
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run([*command, "--seed", str(seed), f"+test={name}", f"+seed={seed}", f"+cases={cases}",
                                 PERIOD], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    with open(log, errors="replace") as stream:
        lines = [line.rstrip() for line in stream]
    verdicts = [line for line in lines if VERDICT.match(line)]
    verdict = verdicts[-1] if verdicts else "BENCH FAIL no verdict"
    if verdict == "BENCH PASS" and result.returncode != 0:
        verdict = f"BENCH FAIL exit code {result.returncode}"
    for line in lines:
        if SUMMARY.match(line):
            print(f"dual: {label}: {line}")
    print(f"dual: {label}: {verdict} ({seconds:.1f} s, log {log})", flush=True)
    return verdict == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=RUNS, help="runs to make (default every run)")
    parser.add_argument("--files", default=DEFAULT_FILES, help=f"RTL file list (default {DEFAULT_FILES})")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "dual-own"),
                        help="folder for the case files and logs (default build/tests/dual-own)")
    parser.add_argument("--seeds", type=int, nargs="+", help="seeds of every run (default per run)")
    options = parser.parse_args()

    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")
    files = options.files if os.path.isabs(options.files) else os.path.join(ROOT, options.files)
    if not os.path.isfile(files):
        parser.error(f"no file list {options.files}")
    build = os.path.abspath(options.build)
    os.makedirs(os.path.join(build, "cases"), exist_ok=True)

    # Sources and the simulator command
    sources = ["-f", resolve_files(files, build), *sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v"))),
               os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_L.v"), os.path.join(ROOT, "tests", "dual",
                                                                                       f"{TOP}.sv")]
    command = [*simulator.command(), *sources, "--top", TOP]

    # Generate each run's chunks, then run every seed
    results = []
    for name in options.runs:
        cases = os.path.join(build, "cases", f"{name}.hex")
        write_cases(name, cases)
        for seed in options.seeds or SEEDS.get(name, [1]):
            results.append(run(command, name, seed, cases, build))
    failed = results.count(False)
    print(f"dual: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
