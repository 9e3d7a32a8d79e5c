#!/usr/bin/env python3
"""Quantizer unit test: hand-worked values, then random chunks against a reference."""

import os
import random
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
import amla_model  # noqa: E402
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get("AMLA_BUILD", os.path.join(ROOT, "build", "lane", "amla_quantizer")))
SOURCES = [
    "rtl/amla_grid_converter.sv",
    "rtl/amla_quantizer.sv",
    "tests/unit/amla_quantizer/amla_quantizer_tb.sv",
]


def bits_of(value):
    if abs(value) > 3.4028234663852886e38:
        value = float("inf") if value > 0 else float("-inf")
    return struct.unpack("<I", struct.pack("<f", value))[0]


def grid(bits, exponent):
    """Return F(v) and the NaN flag for FP32 bits and a signed extent exponent."""
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0:
        return 0, False
    if biased == 0xFF:
        if fraction:
            return 0, True
        return (-(1 << 31) if sign else (1 << 31) - 1), False
    significand = (1 << 23) | fraction
    if sign:
        significand = -significand
    power = biased - 150 + 10 - exponent
    value = significand << power if power >= 0 else significand >> -power
    return max(-(1 << 31), min((1 << 31) - 1, value)), False


def model_key(cx, cy, cz):
    key = 0
    for bit in range(10):
        key |= ((cx >> bit) & 1) << (3 * bit + 2) | ((cy >> bit) & 1) << (3 * bit + 1) | ((cz >> bit) & 1) << (3 * bit)
    return key


def reference(vertices, exponent, origin):
    """Box and key from the reference model."""
    origin_cells = [amla_model.grid_value(bits, exponent)[0] for bits in origin]
    box, centroid = amla_model.quantize(vertices, exponent, origin_cells)
    return amla_model.pack_box(box), amla_model.morton_key(centroid)


def quantize(vertices, exponent, origin):
    """Return the 60-bit box and 30-bit key of nine FP32 bit patterns."""
    origin_cells = [grid(bits, exponent)[0] for bits in origin]
    low = []
    high = []
    sums = []
    nan_axes = []
    for axis in range(3):
        cells = []
        nan = False
        for vertex in range(3):
            value, is_nan = grid(vertices[3 * vertex + axis], exponent)
            nan = nan or is_nan
            cells.append(max(0, min(1023, value - origin_cells[axis])))
        sums.append(sum(cells))
        nan_axes.append(nan)
        low.append(0 if nan else min(cells))
        high.append(1023 if nan else max(cells))
    box = 0
    for axis in range(3):
        box |= low[axis] << (20 * axis)
        box |= high[axis] << (20 * axis + 10)
    centroid = [511 if nan_axes[axis] else sums[axis] // 3 for axis in range(3)]
    return box, model_key(*centroid)


HAND_GRID = [
    (0.5, 0, 512),
    (-2.0 ** -10, 0, -1),
    (-0.0001, 0, -1),
    (1e-45, 0, 0),
    (-0.0, 3, 0),
    (3.0, 4, 192),
    (1.0, -3, 8192),
    (-3.5, 10, -4),
    (2.0 ** 20, -128, (1 << 31) - 1),
    (-(2.0 ** 20), -128, -(1 << 31)),
    (2.0 ** 100, 127, 0),
    (-(2.0 ** 100), 127, -1),
    (float("inf"), 5, (1 << 31) - 1),
    (float("-inf"), 5, -(1 << 31)),
    (2.0 ** 30, 10, 1 << 30),
    (-(2.0 ** 31), 10, -(1 << 31)),
    (-(2.0 ** 31) - 256.0, 10, -(1 << 31)),
]


def check_hand_values():
    print("quantizer: checking hand-worked grid values")
    for value, exponent, expected in HAND_GRID:
        got, nan = grid(bits_of(value), exponent)
        if got != expected or nan:
            sys.exit(f"grid({value}, {exponent}) = {got}, expected {expected}")
    value, nan = grid(0x7FC00000, 0)
    if value != 0 or not nan:
        sys.exit("grid(NaN) is wrong")
    # Scene of width 1 at 0.25: cells of 1/1024, origin cell 256
    origin = [bits_of(0.25)] * 3
    triangle = [bits_of(v) for v in (0.3, 0.3, 0.3, 0.5, 0.26, 1.5, 0.25, -1.0, 0.2509765625)]
    box, key = quantize(triangle, 0, origin)
    # x cells 51, 256, 0; y cells 51, 10, 0; z cells 51, 1023, 1
    if box != (0 | 256 << 10 | 0 << 20 | 51 << 30 | 1 << 40 | 1023 << 50):
        sys.exit(f"hand triangle box {box:x}")
    # centroids 307 // 3 = 102, 61 // 3 = 20 and 1075 // 3 = 358
    if key != model_key(102, 20, 358):
        sys.exit(f"hand triangle key {key:030b}")
    return [(triangle, 0, origin)]


SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
            0x7FC00000, 0xFFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000]


def coordinate(generator, exponent, origin):
    if generator.random() < 0.05:
        return generator.choice(SPECIALS)
    if generator.random() < 0.05:
        return generator.getrandbits(32)
    width = 2.0 ** exponent
    value = origin + generator.uniform(-0.1, 1.1) * width
    return bits_of(value)


def make_vectors(seed, hand):
    generator = random.Random(seed)
    beats = []
    buffer = 0
    for chunk, (triangle, exponent, origin) in enumerate(hand):
        beats.append((triangle, exponent, origin, True, True, buffer, 0))
        buffer ^= 1
    for chunk in range(60):
        exponent = generator.randint(-20, 20) if generator.random() < 0.9 else generator.randint(-128, 127)
        base = [generator.uniform(-4.0, 4.0) * 2.0 ** exponent for axis in range(3)]
        origin = [bits_of(value) for value in base]
        if generator.random() < 0.1:
            origin[generator.randrange(3)] = generator.choice(SPECIALS)
        length = generator.choice([1, 2, 3, generator.randint(1, 64), 256 if chunk == 7 else 5])
        for index in range(length):
            triangle = [coordinate(generator, exponent, base[i % 3]) for i in range(9)]
            beats.append((triangle, exponent, origin, index == 0, index == length - 1, buffer, index))
        buffer ^= 1
    return beats


def write_vectors(beats):
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "stimulus.hex"), "w") as stimulus, \
            open(os.path.join(BUILD, "expected.hex"), "w") as expected:
        for triangle, exponent, origin, first, last, buffer, index in beats:
            data = 0
            for position, bits in enumerate(triangle):
                data |= bits << (32 * position)
            origin_word = origin[0] | origin[1] << 32 | origin[2] << 64
            word = data | origin_word << 288 | (exponent & 0xFF) << 384
            word |= buffer << 395 | int(last) << 396 | int(first) << 397
            stimulus.write(f"{word:0100x}\n")
            box, key = reference(triangle, exponent, origin)
            if (box, key) != quantize(triangle, exponent, origin):
                sys.exit(f"the model and the hand reference disagree on {triangle}")
            result = box | key << 60 | int(last) << 90 | buffer << 91 | index << 92
            expected.write(f"{result:025x}\n")


def simulate(count, seed):
    files = [os.path.join(ROOT, path) for path in SOURCES]
    command = [*simulator.command(), *files, "--top", "amla_quantizer_tb", "--seed", str(seed),
               f"+vectors={BUILD}", f"+count={count}"]
    print("quantizer: running the simulator, seed", seed)
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result.returncode == 0 and "1 passed, 0 failed" in result.stdout


def verilate():
    files = [os.path.join(ROOT, path) for path in SOURCES]
    command = ["verilator", "--binary", "--timing", "-Wall", "-Wno-fatal", "--top-module", "amla_quantizer_tb",
               "-Mdir", os.path.join(BUILD, "verilated"), *files]
    print("quantizer: building in Verilator")
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    warnings = [line for line in result.stderr.splitlines() if line.startswith("%Warning")]
    for line in warnings:
        print(line)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return False
    binary = os.path.join(BUILD, "verilated", "Vamla_quantizer_tb")
    result = subprocess.run([binary, f"+vectors={BUILD}", "+count=%d" % COUNT], cwd=BUILD,
                            capture_output=True, text=True)
    print(result.stdout[-500:])
    return "1 passed, 0 failed" in result.stdout


if __name__ == "__main__":
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    hand = check_hand_values()
    beats = make_vectors(seed, hand)
    COUNT = len(beats)
    write_vectors(beats)
    print(f"quantizer: {COUNT} triangles written to {BUILD}")
    passed = simulate(COUNT, seed)
    if "--no-verilator" not in sys.argv:
        passed = verilate() and passed
    print("quantizer:", "passed" if passed else "FAILED")
    sys.exit(0 if passed else 1)
