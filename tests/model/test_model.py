#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from amla_model import (Build, Builder, Claims, Descriptor, float_bits, grid_value, quantize, morton_key,
                        line_words, split_chunks, encode_leaf_record, NOT_ARMED, CLAIMED)
from geometry import WORKLOADS, chunk

INT32_MAX = 2147483647
INT32_MIN = -2147483648


def check(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


def ones(count):
    return [(index, index) for index in range(count)]


def simple_boxes(count):
    return [(index, index, 0, 0, 0, 0) for index in range(count)]


def slot_summary(node):
    return [(slot.reference, slot.leaf) for slot in node.slots]


# Grid conversion

def test_special_values():
    cases = [
        (0x00000000, 10, (0, False), "+0"),
        (0x80000000, 10, (0, False), "-0"),
        (0x00000001, 10, (0, False), "smallest denormal"),
        (0x807FFFFF, -128, (0, False), "negative denormal flushed, not -1"),
        (0x7F800000, 10, (INT32_MAX, False), "+infinity"),
        (0xFF800000, 10, (INT32_MIN, False), "-infinity"),
        (0x7FC00000, 10, (0, True), "quiet NaN"),
        (0xFF800001, 10, (0, True), "signalling NaN"),
        (float_bits(-1.5), 10, (-2, False), "-1.5 floors to -2"),
        (float_bits(1.0), 0, (1024, False), "1.0 with E = 0"),
        (float_bits(3.75), 11, (1, False), "3.75 with E = 11"),
        (float_bits(1e10), 10, (INT32_MAX, False), "large positive clamps"),
        (float_bits(-1e10), 10, (INT32_MIN, False), "large negative clamps"),
        (0x00800000, -128, (4096, False), "2**-126 with E = -128"),
        (0x80800000, 10, (-1, False), "-2**-126 floors to -1"),
        (float_bits(2.0 ** 120), 127, (8, False), "2**120 with E = 127"),
        (float_bits(2.0 ** 100), 127, (0, False), "2**100 with E = 127"),
        (float_bits(-(2.0 ** 100)), 127, (-1, False), "-2**100 with E = 127"),
    ]
    for bits, exponent, expected, what in cases:
        check(grid_value(bits, exponent), expected, what)
    check(Descriptor([0, 0, 0], 0x80, 0, 0).exponent, -128, "E from 0x80")


def test_box_and_key():
    # origin (1, 2, -4) and E = 3 give F(v) = floor(128 v) and OC = (128, 256, -512)
    descriptor = Descriptor([float_bits(1.0), float_bits(2.0), float_bits(-4.0)], 3, 0, 0)
    check(descriptor.origin_cells(), (128, 256, -512), "origin cells")
    vertices = [(1.5, 2.25, -4.0), (2.0, 3.0, -3.5), (1.25, 10.0, -5.0)]
    data = [float_bits(value) for vertex in vertices for value in vertex]
    box, centroid = quantize(data, descriptor.exponent, descriptor.origin_cells())

    # x cells 64, 128, 32; y cells 32, 128, 1024 clamped; z cells 0, 64, -128 clamped
    check(box, (32, 128, 32, 1023, 0, 64), "box")
    check(centroid, (74, 394, 21), "centroid")

    # digits 9 to 0 are 0 2 2 4 0 1 6 1 6 1
    check(morton_key(centroid), 0o0224016161, "key")

    # NaN on one axis covers that axis and centres it at 511
    data[4] = 0x7FC00000
    box, centroid = quantize(data, descriptor.exponent, descriptor.origin_cells())
    check(box, (32, 128, 0, 1023, 0, 64), "NaN box")
    check(centroid, (74, 511, 21), "NaN centroid")
    check(morton_key(centroid), 0o0226236363, "NaN key")


# Two-triangle chunk

def test_two_triangle_node():
    descriptor = Descriptor([0, 0, 0], 10, 0x1000, 0x2000)
    first = [(10, 20, 30), (12, 25, 31), (11, 22, 40)]
    second = [(600, 100, 5), (700, 300, 6), (650, 200, 7)]
    triangles = [(0xBBBB0001, [float_bits(value) for vertex in second for value in vertex]),
                 (0xAAAA0000, [float_bits(value) for vertex in first for value in vertex])]
    build = Build(descriptor, triangles)

    # the first triangle sorts first on digit 9
    check(build.order, [1, 0], "sorted order")
    check(build.node_count, 1, "node count")
    check(slot_summary(build.nodes[0]), [(0, True), (1, True)], "root slots")

    # frame x 10..700 (ex 2), y 20..300 (ey 1), z 5..40 (ez 0)
    # slot 0 planes 0 0 0 2 25 35, slot 1 planes 147 172 40 140 0 2
    expected = [0x02000000, 0xAC932319, 0x02008C28] + [0] * 9 + [0x8050500A, 0x000C0C04, 0x00000004, 0]
    words = line_words(build.node_lines[0])
    for index in range(16):
        check(words[index], expected[index], f"root word {index}")
    check(build.lines(), [(0x1000, build.node_lines[0]), (0x2000, 0xBBBB0001 << 32 | 0xAAAA0000)], "lines")


# Level algorithm

def test_spill():
    # seven leaves then two more with new digit-1 prefixes: nine children reach level 1
    keys = [0, 1, 2, 3, 4, 5, 6, 0o10, 0o20]
    builder = Builder(keys, simple_boxes(9))
    nodes = builder.run()
    check(len(nodes), 2, "node count")
    check((nodes[0].cause, nodes[0].level, nodes[0].step), ("spill", 1, 10), "spill")
    check(slot_summary(nodes[0]), [(prim, True) for prim in range(8)], "spill slots")
    check(slot_summary(nodes[1]), [(0, False), (8, True)], "root slots")
    check(nodes[1].slots[0].box, (0, 7, 0, 0, 0, 0), "spilled node box")
    check(builder.spills, 1, "spills")


def test_eight_child_pull():
    builder = Builder(list(range(8)), simple_boxes(8))
    nodes = builder.run()
    check(len(nodes), 1, "node count")
    check(slot_summary(nodes[0]), [(prim, True) for prim in range(8)], "root slots")
    check(builder.pulls, 9, "pulls of level 0 into levels 1 to 9")


def test_item_written():
    # one slot held, an item of eight arrives
    keys = [0] + [0o10 + digit for digit in range(8)]
    nodes = Builder(keys, simple_boxes(9)).run()
    check([node.cause for node in nodes], ["item", "root"], "causes")
    check(slot_summary(nodes[0]), [(prim, True) for prim in range(1, 9)], "item node")
    check(slot_summary(nodes[1]), [(0, True), (0, False)], "root slots")


def test_spill_then_item():
    # eight slots held, an item of eight arrives: spill first, then the item
    keys = list(range(8)) + [0o10 + digit for digit in range(8)]
    nodes = Builder(keys, simple_boxes(16)).run()
    check([node.cause for node in nodes], ["spill", "item", "root"], "causes")
    check(slot_summary(nodes[2]), [(0, False), (1, False)], "root slots")

    # eight held, an item of two is appended after the spill
    keys = list(range(8)) + [0o10, 0o11]
    nodes = Builder(keys, simple_boxes(10)).run()
    check([node.cause for node in nodes], ["spill", "root"], "causes")
    check(slot_summary(nodes[1]), [(0, False), (8, True), (9, True)], "root slots")


def test_numbering_order():
    # the leaf record at step 10 (level -1) comes before the spill at step 10 (level 1)
    keys = [0, 1, 2, 3, 4, 5, 6, 7, 0o10, 0o20, 0o20]
    nodes = Builder(keys, simple_boxes(11)).run()
    check([(node.cause, node.step, node.level) for node in nodes],
          [("leaf record", 10, -1), ("spill", 10, 1), ("root", 20, 9)], "order")
    check(slot_summary(nodes[2]), [(1, False), (8, True), (0, False)], "root slots")


# Leaf records and roots

def test_leaf_record():
    words = line_words(encode_leaf_record(9, 2))
    check(words, [0] * 13 + [0x24000000, 0x00000004, 0x04000000], "leaf record first 9 count 2")
    words = line_words(encode_leaf_record(0, 256))
    check(words, [0] * 14 + [0x000003FC, 0x04000000], "leaf record first 0 count 256")


def test_root_with_one_child():
    descriptor = Descriptor([0, 0, 0], 10, 0x40000, 0x80000)
    data = [float_bits(5.0)] * 9

    # one triangle
    build = Build(descriptor, [(7, data)])
    check(build.node_count, 1, "one-triangle node count")
    words = line_words(build.node_lines[0])
    check(words[:2], [0, 0], "planes of a point box")
    check(words[12], 5 | 5 << 10 | 5 << 20, "frame origin")
    check(words[13], 1 << 10 | 1 << 18, "valid and leaf bits")
    check(words[14:], [0, 0], "reference and kind")

    # 256 equal keys
    build = Build(descriptor, [(index, data) for index in range(256)])
    check(build.node_count, 2, "equal-key node count")
    check(build.nodes[0].is_leaf_record, True, "leaf record first")
    check(slot_summary(build.nodes[1]), [(0, False)], "root slots")
    check(len(build.prim_lines), 16, "primitive lines")
    check(build.lines()[1][0], 0x40040, "root address")


# Tree invariants

def decode(line):
    """Return (kind, slots) with slots as (decoded box, reference, leaf), or a leaf record's (first, count)."""
    if line >> 506 & 1:
        return 1, (line >> 442 & 0xFF, (line >> 450 & 0xFF) + 1)
    lows = [line >> (384 + 10 * axis) & 0x3FF for axis in range(3)]
    exponents = [line >> (414 + 4 * axis) & 0xF for axis in range(3)]
    slots = []
    for position in range(8):
        if not line >> (426 + position) & 1:
            continue
        box = []
        for axis in range(3):
            plane_low = line >> (48 * position + 16 * axis) & 0xFF
            plane_high = line >> (48 * position + 16 * axis + 8) & 0xFF
            box += [lows[axis] + (plane_low << exponents[axis]),
                    lows[axis] + ((plane_high + 1) << exponents[axis]) - 1]
        slots.append((tuple(box), line >> (442 + 8 * position) & 0xFF, bool(line >> (434 + position) & 1)))
    return 0, slots


def contains(outer, inner):
    return all(outer[2 * axis] <= inner[2 * axis] and inner[2 * axis + 1] <= outer[2 * axis + 1] for axis in range(3))


def test_tree_invariants():
    rng = random.Random(7)
    chunks = [chunk(workload, seed) for workload in WORKLOADS for seed in range(3)]
    for count in (1, 2, 3, 9, 64, 200):
        triangles = [(index, [rng.getrandbits(32) for _ in range(9)]) for index in range(count)]
        chunks.append((triangles, Descriptor([rng.getrandbits(32) for _ in range(3)], rng.getrandbits(8), 0, 0)))

    for triangles, descriptor in chunks:
        build = Build(descriptor, triangles)
        sorted_boxes = [build.boxes[arrival] for arrival in build.order]

        # walk from the root, checking that every decoded slot holds the triangles below it
        def visit(index):
            kind, content = decode(build.node_lines[index])
            if kind == 1:
                first, count = content
                return list(range(first, first + count))
            below = []
            for box, reference, leaf in content:
                if leaf:
                    prims = [reference]
                else:
                    check(reference < index, True, "post-order")
                    prims = visit(reference)
                for prim in prims:
                    check(contains(box, sorted_boxes[prim]), True, f"primitive {prim} inside its slot")
                below += prims
            return below

        seen = visit(build.node_count - 1)
        check(sorted(seen), list(range(len(triangles))), "every primitive once")
        check(seen, list(range(len(triangles))), "primitives in sorted order")


# Claims and chunks

def test_claims():
    claims = Claims()
    check(claims.start([(0, 3)]), {0: NOT_ARMED}, "not armed")
    claims.arm(3)
    check(claims.start([(1, 3), (0, 3)]), {0: 0, 1: CLAIMED}, "lane 0 wins a tie")
    check(claims.start([(0, 3)]), {0: CLAIMED}, "second chunk before re-arm")
    claims.arm(3)
    check(claims.start([(1, 3)]), {1: 0}, "re-armed")


def test_overlength():
    beats = [(2, (index, None), False) for index in range(256)]
    beats += [(2, (256, None), False), (2, (257, None), True)]
    chunks = split_chunks(beats)
    check([(tag, len(triangles), overlength) for tag, triangles, overlength in chunks],
          [(2, 256, True), (2, 2, False)], "chunks")
    chunks = split_chunks([(1, (index, None), index == 255) for index in range(256)])
    check(chunks[0][2], False, "256 with last")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
