#!/usr/bin/env python3
# Test case generator

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from amla_model import (Build, Claims, Descriptor, float_bits, line_words, MAGIC, CHUNK_LIMIT, LINE_BYTES,
                        NOT_ARMED, CLAIMED, OVERLENGTH)
import geometry

ARM = 1
NO_LAST = 2
DROPPED = 4
SAME_CYCLE = 8
ONE_APART = 16

NODE_REGION = 0x00100000
NODE_STRIDE = CHUNK_LIMIT * LINE_BYTES
PRIM_REGION = 0x00800000
PRIM_STRIDE = CHUNK_LIMIT // 16 * LINE_BYTES

QUIET_NAN = 0x7FC00000
SIGNALLING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC00001
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
MINUS_ZERO = 0x80000000


class Record:
    def __init__(self, lane, tag, triangles, descriptor, flags, label):
        self.lane = lane
        self.tag = tag
        self.triangles = triangles
        self.descriptor = descriptor
        self.flags = flags
        self.label = label
        self.errors = 0
        self.build = None


class CaseFile:
    """Records of one testbench run and their expected results."""

    def __init__(self, name):
        self.name = name
        self.records = []
        self.builds = 0
        self.descriptors = {}

    def next_bases(self):
        bases = (NODE_REGION + NODE_STRIDE * self.builds, PRIM_REGION + PRIM_STRIDE * self.builds)
        self.builds += 1
        return bases

    def add(self, lane, tag, triangles, descriptor=None, arm=True, no_last=False, same_cycle=False,
            one_apart=False, label=""):
        flags = (ARM if arm else 0) | (NO_LAST if no_last else 0)
        flags |= (SAME_CYCLE if same_cycle else 0) | (ONE_APART if one_apart else 0)

        # descriptor written by the bench, or the one the tag holds
        if arm:
            node_base, prim_base = self.next_bases()
            descriptor = Descriptor(descriptor.origin, descriptor.extent, node_base, prim_base)
            self.descriptors[tag] = descriptor
        else:
            descriptor = self.descriptors.get(tag, Descriptor([0, 0, 0], 0, 0, 0))
        record = Record(lane, tag, triangles, descriptor, flags, label)
        self.records.append(record)
        return record

    def check_order(self):
        """Refuse records whose outcome would depend on the timing between the lanes."""
        armed_tags = {record.tag for record in self.records if record.flags & ARM}
        last_lane = {}
        for position, record in enumerate(self.records):
            assert 1 <= len(record.triangles) <= CHUNK_LIMIT
            assert not record.flags & NO_LAST or len(record.triangles) == CHUNK_LIMIT
            if record.flags & (SAME_CYCLE | ONE_APART):
                previous = self.records[position - 1]
                assert position > 0 and previous.lane != record.lane and not record.flags & ARM
            elif not record.flags & ARM:
                assert last_lane.get(record.tag, record.lane) == record.lane or record.tag not in armed_tags
                assert record.tag in last_lane or record.tag not in armed_tags
            last_lane[record.tag] = record.lane

    def resolve(self):
        """Claims, errors and builds in file order, with same-cycle starts taken together."""
        self.check_order()
        claims = Claims()
        position = 0
        while position < len(self.records):
            group = [self.records[position]]
            if position + 1 < len(self.records) and self.records[position + 1].flags & SAME_CYCLE:
                group.append(self.records[position + 1])
            for record in group:
                if record.flags & ARM:
                    claims.arm(record.tag)
            outcome = claims.start([(record.lane, record.tag) for record in group])
            for record in group:
                record.errors = outcome[record.lane]
                if record.errors:
                    record.flags |= DROPPED
                    continue
                if record.flags & NO_LAST:
                    record.errors |= OVERLENGTH
                record.build = Build(record.descriptor, record.triangles)
            position += len(group)

    def words(self):
        words = [MAGIC, len(self.records)]
        comments = {}
        for number, record in enumerate(self.records):
            build = record.build
            lines = build.lines() if build else []
            comments[len(words)] = (f"record {number}: lane {record.lane} tag {record.tag} "
                                    f"{len(record.triangles)} triangles, {len(lines)} lines, {record.label}")
            words.append(record.lane << 24 | record.tag << 16 | record.flags)
            words += record.descriptor.words()
            words.append(len(record.triangles))
            for identifier, data in record.triangles:
                words.append(identifier)
                words += data
            words.append(record.errors)
            words.append(build.node_count if build else 0)
            words.append(len(lines))
            for address, line in lines:
                words.append(address)
                words += line_words(line)
        return words, comments

    def write(self):
        self.resolve()
        words, comments = self.words()
        path = os.path.join(HERE, f"{self.name}.hex")
        with open(path, "w") as output:
            output.write("// generated by tests/cases/generate.py\n")
            for position, word in enumerate(words):
                if position in comments:
                    output.write(f"// {comments[position]}\n")
                output.write(f"{word & 0xFFFFFFFF:08X}\n")
        builds = sum(1 for record in self.records if record.build)
        print(f"wrote {self.name}.hex: {len(self.records)} records, {builds} builds, {len(words)} words")


# Geometry helpers

def patch(workload, seed, count=CHUNK_LIMIT):
    rng = random.Random(f"case {workload} {seed}")
    triangles = geometry.to_bits(geometry.WORKLOADS[workload](rng))[:count]
    return triangles, geometry.scene_descriptor(triangles)


def with_ids(triangles, lane, number):
    return [(lane << 31 | number << 16 | index, data) for index, data in enumerate(triangles)]


def bits_of(*values):
    return [value if isinstance(value, int) else float_bits(value) for value in values]


def descriptor_of(origin, exponent):
    return Descriptor(bits_of(*origin), exponent & 0xFF, 0, 0)


def add_patch(case, lane, tag, workload, seed, count=CHUNK_LIMIT, **options):
    triangles, descriptor = patch(workload, seed, count)
    number = len(case.records)
    return case.add(lane, tag, with_ids(triangles, lane, number), descriptor, label=f"{workload} {count}", **options)


def lane_tag(lane, turn):
    return 4 * lane + turn % 4


def cells_of_key(key):
    cells = [0, 0, 0]
    for bit in range(10):
        for axis in range(3):
            cells[axis] |= ((key >> (3 * bit + 2 - axis)) & 1) << bit
    return cells


def key_of_digits(digits):
    return sum(value << (3 * digit) for digit, value in digits.items())


def triangle_of_cells(vertices):
    """Triangle whose vertices lie in the middle of the given cells (E = 10, origin 0)."""
    return bits_of(*[cell + 0.5 for vertex in vertices for cell in vertex])


def point_at_key(key):
    cells = cells_of_key(key)
    return triangle_of_cells([cells, cells, cells])


def full_levels(repeat):
    """Seven single keys open at every level, then one key repeated while they stay open.

    The chunk end then closes a full node at each level in turn."""
    keys = []
    for level in range(9, 0, -1):
        for value in range(7):
            digits = {digit: 7 for digit in range(level + 1, 10)}
            digits[level] = value
            keys.append(key_of_digits(digits))
    for value in range(8):
        digits = {digit: 7 for digit in range(1, 10)}
        digits[0] = value
        keys.append(key_of_digits(digits))
    keys += [keys[-1]] * repeat
    return [point_at_key(key) for key in keys]


# Runs

def workload_case():
    case = CaseFile("workload")
    surfaces = ["tilted plane", "sphere", "heightfield"]
    for turn in range(10):
        for lane in range(2):
            workload = surfaces[(turn + lane) % len(surfaces)]
            add_patch(case, lane, lane_tag(lane, turn), workload, 2 * turn + lane)
    return case


def mixed_case(name, seed, full_turn=None):
    case = CaseFile(name)
    rng = random.Random(f"{name} {seed}")
    lengths = [1, 2, 15, 16, 17, 32, 100, 200, 255, 256]
    workloads = ["tilted plane", "sphere", "heightfield", "random points", "axis-aligned plane"]
    orders = [rng.sample(lengths, len(lengths)) for _ in range(2)]

    # move lane 1's full chunk to the given turn
    if full_turn is not None:
        order = orders[1]
        position = order.index(CHUNK_LIMIT)
        order[position], order[full_turn] = order[full_turn], order[position]

    for turn in range(len(lengths)):
        for lane in range(2):
            workload = rng.choice(workloads)
            record = add_patch(case, lane, lane_tag(lane, turn), workload, rng.randrange(1000), orders[lane][turn])

            # repeat a few triangles so that some keys are shared
            triangles = record.triangles
            for _ in range(rng.randrange(len(triangles) // 16 + 1)):
                index = rng.randrange(1, len(triangles))
                triangles[index] = (triangles[index][0], triangles[index - 1][1])
    return case


def line_along(axis, count=CHUNK_LIMIT):
    triangles = []
    for index in range(count):
        base = [0.5, 0.5, 0.5]
        base[axis] = 4.0 * index + 0.5
        vertices = [list(base), list(base), list(base)]
        vertices[1][axis] += 1.0
        vertices[2][axis] += 2.0
        triangles.append(bits_of(*[value for vertex in vertices for value in vertex]))
    return triangles


def keys_case():
    case = CaseFile("keys")
    origin_zero = descriptor_of((0.0, 0.0, 0.0), 10)

    # one plane and lines along the axes
    add_patch(case, 0, 0, "axis-aligned plane", 1)
    for axis, lane, tag in ((0, 0, 1), (1, 0, 2), (2, 1, 4)):
        case.add(lane, tag, with_ids(line_along(axis), lane, len(case.records)), origin_zero,
                 label=f"line along {'xyz'[axis]}")

    # runs of equal keys in shuffled arrival order
    rng = random.Random("keys")
    groups = []
    size = 1
    while sum(len(group) for group in groups) < CHUNK_LIMIT:
        centre = [rng.uniform(0.0, 1000.0) for _ in range(3)]
        triangle = bits_of(*[value + rng.uniform(0.0, 8.0) for _ in range(3) for value in centre])
        groups.append([triangle] * min(size, CHUNK_LIMIT - sum(len(group) for group in groups)))
        size = size % 12 + 1
    triangles = [triangle for group in groups for triangle in group]
    rng.shuffle(triangles)
    case.add(0, 3, with_ids(triangles, 0, len(case.records)), origin_zero, label="runs of equal keys")

    # all keys equal, one triangle, one strand
    equal = bits_of(100.0, 200.0, 300.0, 101.0, 201.0, 301.0, 100.5, 200.5, 300.5)
    case.add(1, 5, with_ids([equal] * CHUNK_LIMIT, 1, len(case.records)), origin_zero, label="equal keys")
    case.add(1, 6, with_ids([equal], 1, len(case.records)), origin_zero, label="one triangle")
    add_patch(case, 1, 7, "strand along y", 1)

    # leaves of equal keys whose triangles differ in size, grown and shrunk in arrival order
    triangles = []
    for group in range(24):
        centre = [rng.randrange(8, 1016) for _ in range(3)]
        for _ in range(2 + group % 4):
            spans = [rng.randrange(7) for _ in range(3)]
            vertices = [[centre[axis] + sign * spans[axis] for axis in range(3)] for sign in (-1, 0, 1)]
            triangles.append(triangle_of_cells(vertices))
    case.add(0, 0, with_ids(triangles, 0, len(case.records)), origin_zero, label="leaves of unequal boxes")

    # level 1 with two to seven slots open meets an item that does not fit
    keys = []
    for group in range(6):
        singles = group + 2
        for value in range(singles):
            keys.append(key_of_digits({2: group, 1: value}))
        for value in range(9 - singles):
            keys.append(key_of_digits({2: group, 1: singles, 0: value}))
    case.add(1, 4, with_ids([point_at_key(key) for key in keys], 1, len(case.records)), origin_zero,
             label="level 1 item nodes")

    # level 4 full, then an item of one to seven slots
    keys = []
    for group in range(7):
        for value in range(2):
            keys += [key_of_digits({5: group, 4: value, 3: child}) for child in range(4)]
        keys += [key_of_digits({5: group, 4: 2, 3: child}) for child in range(group + 1)]
    case.add(0, 1, with_ids([point_at_key(key) for key in keys], 0, len(case.records)), origin_zero,
             label="level 4 spills")

    # every level full at the chunk end
    case.add(1, 5, with_ids(full_levels(CHUNK_LIMIT - 71), 1, len(case.records)), origin_zero,
             label="full levels")
    return case


def tags_case():
    case = CaseFile("tags")
    rng = random.Random("tags")

    def chunk(lane, count):
        triangles, descriptor = patch(rng.choice(["tilted plane", "sphere"]), rng.randrange(1000), count)
        return with_ids(triangles, lane, len(case.records)), descriptor

    # tags never armed
    triangles, _ = chunk(0, 5)
    case.add(0, 7, triangles, arm=False, label="tag not armed")
    triangles, _ = chunk(1, 3)
    case.add(1, 6, triangles, arm=False, label="tag not armed")

    # second chunk before re-arming
    for lane, tag, count in ((0, 1, 20), (1, 5, 17)):
        triangles, descriptor = chunk(lane, count)
        case.add(lane, tag, triangles, descriptor, label="claims the tag")
        triangles, _ = chunk(lane, count // 2 + 1)
        case.add(lane, tag, triangles, arm=False, label="tag still claimed")

    # same cycle, lane 0 wins whichever is listed first
    for first, tag in ((0, 2), (1, 3)):
        triangles, descriptor = chunk(first, 16)
        case.add(first, tag, triangles, descriptor, label="same cycle")
        triangles, _ = chunk(1 - first, 16)
        case.add(1 - first, tag, triangles, arm=False, same_cycle=True, label="same cycle")

    # one cycle apart, the first wins
    for first, tag in ((0, 4), (1, 0)):
        triangles, descriptor = chunk(first, 9)
        case.add(first, tag, triangles, descriptor, label="first of two")
        triangles, _ = chunk(1 - first, 8)
        case.add(1 - first, tag, triangles, arm=False, one_apart=True, label="one cycle late")

    # re-armed tags build again
    for lane, tag in ((0, 1), (1, 5), (0, 3), (1, 0)):
        triangles, descriptor = chunk(lane, 30)
        case.add(lane, tag, triangles, descriptor, label="re-armed")
    return case


def special_case():
    case = CaseFile("special")
    rng = random.Random("special")

    def add(lane, tag, triangles, origin, exponent, label):
        case.add(lane, tag, with_ids([bits_of(*triangle) for triangle in triangles], lane, len(case.records)),
                 descriptor_of(origin, exponent), label=label)

    # outside the scene box on each side
    outside = []
    for axis in range(3):
        for low, high in ((-5.0, 3.0), (10.0, 40.0), (-9.0, -1.0), (17.0, 30.0), (-100.0, 100.0)):
            vertices = [[4.0, 8.0, 12.0] for _ in range(3)]
            vertices[0][axis] = low
            vertices[1][axis] = high
            vertices[2][axis] = (low + high) / 2
            outside.append([value for vertex in vertices for value in vertex])
    add(0, 0, outside, (0.0, 0.0, 0.0), 4, "outside the box")

    # NaN, infinities, denormals and negative zero
    specials = [QUIET_NAN, SIGNALLING_NAN, NEGATIVE_NAN, PLUS_INFINITY, MINUS_INFINITY, MINUS_ZERO, 0x00000001,
                0x807FFFFF, 0x00400000, 0x80000001]
    triangles = []
    for value in specials:
        for axis in range(3):
            triangle = [1.0, 2.0, 3.0, 5.0, 6.0, 7.0, 2.0, 4.0, 6.0]
            triangle[3 * rng.randrange(3) + axis] = value
            triangles.append(triangle)
    add(1, 4, triangles, (-1.0, -2.5, 0.0), 3, "special values")

    # huge and tiny extents
    huge = [[rng.choice([1.0, -1.0]) * 2.0 ** rng.uniform(100.0, 127.9) for _ in range(9)] for _ in range(24)]
    add(0, 1, huge, (-(2.0 ** 126), -(2.0 ** 126), -(2.0 ** 126)), 127, "E = 127")
    tiny = [[rng.choice([1.0, -1.0]) * 2.0 ** rng.uniform(-140.0, -115.0) for _ in range(9)] for _ in range(24)]
    add(1, 5, tiny, (-(2.0 ** -119), 0.0, MINUS_ZERO), -128, "E = -128")
    ordinary = [[rng.uniform(-1.0, 1.0) for _ in range(9)] for _ in range(8)]
    add(0, 2, ordinary, (0.0, 0.0, 0.0), -128, "E = -128 clamps")

    # special origins
    add(1, 6, ordinary, (QUIET_NAN, PLUS_INFINITY, MINUS_INFINITY), 0, "NaN and infinite origin")
    add(0, 3, ordinary, (0x00000010, MINUS_ZERO, -0.7), 0, "denormal and negative origin")

    # random bit patterns
    for lane, tag in ((1, 7), (0, 0), (1, 4)):
        triangles = [[rng.getrandbits(32) for _ in range(9)] for _ in range(40)]
        origin = [rng.getrandbits(32) for _ in range(3)]
        exponent = rng.randrange(-128, 128)
        case.add(lane, tag, [(rng.getrandbits(32), data) for data in triangles], descriptor_of(origin, exponent),
                 label="random bit patterns")
    return case


def nolast_case():
    case = CaseFile("nolast")
    for lane in range(2):
        tag = lane_tag(lane, 0)
        add_patch(case, lane, tag, "sphere", lane, no_last=True)
        triangles, _ = patch("tilted plane", lane, 40)
        case.add(lane, tag, with_ids(triangles, lane, len(case.records)), arm=False, label="continues, claimed")
        add_patch(case, lane, tag, "heightfield", lane, 20)
    return case


def strand_case():
    case = CaseFile("strand")
    for turn in range(3):
        for lane in range(2):
            add_patch(case, lane, lane_tag(lane, turn), f"strand along {'xyz'[turn]}", 10 * lane + turn)
    return case


def reset_core_case():
    case = mixed_case("reset_core", 2)

    # The testbench resets the core while copies of this last record are half built
    origin_zero = descriptor_of((0.0, 0.0, 0.0), 10)
    case.add(0, 2, with_ids(full_levels(CHUNK_LIMIT - 71), 0, len(case.records)), origin_zero, label="full levels")
    return case


def reset_axi_case():
    # The register-block reset comes about 50 cycles after the first lane 0 chunk on tag 3 (turn 3) is sent.
    # With one lane, lane 1's chunk of that turn follows it on lane 0, so it is made full to be in flight then.
    case = mixed_case("reset_axi", 3, full_turn=3)
    assert case.records[6].lane == 0 and case.records[6].tag == 3
    assert len(case.records[7].triangles) == CHUNK_LIMIT
    return case


def swapped_case():
    # The directed chunks of the keys and special runs, each on the other lane and its mirrored tag, so that
    # every lane copy meets every one of them
    case = CaseFile("swapped")
    for source in (keys_case(), special_case()):
        for record in source.records:
            lane = 1 - record.lane
            triangles = with_ids([data for _, data in record.triangles], lane, len(case.records))
            case.add(lane, record.tag ^ 4, triangles, record.descriptor, label=f"{record.label}, other lane")

    # level 3 full, then an item of one to seven slots above it on every axis, on both lanes
    origin_zero = descriptor_of((0.0, 0.0, 0.0), 10)
    keys = []
    for group in range(7):
        for value in range(2):
            keys += [key_of_digits({4: group, 3: value, 2: child}) for child in range(4)]
        keys += [key_of_digits({4: group, 3: 7, 2: child}) for child in range(group + 1)]
    for lane in range(2):
        case.add(lane, lane_tag(lane, 2), with_ids([point_at_key(key) for key in keys], lane, len(case.records)),
                 origin_zero, label="level 3 spills")
    return case


def tails_case():
    # Chunks of one to four full primitive lines and three, five or seven IDs more, each followed by a shorter
    # chunk. While the node port is held, the shorter chunk's first ID then waits in the primitive packer behind
    # an odd number of IDs of the chunk before.
    case = CaseFile("tails")
    workloads = ["tilted plane", "sphere", "heightfield", "random points"]
    followers = [2, 16, 1, 8, 4, 17, 20, 1, 15, 2, 24, 32]
    for lines in range(1, 5):
        for tail in (3, 5, 7):
            for length in (16 * lines + tail, followers[len(case.records) // 2]):
                turn = len(case.records)
                add_patch(case, 0, lane_tag(0, turn), workloads[turn % len(workloads)], turn, length)
    return case


def main():
    cases = [workload_case(), mixed_case("mixed", 1), reset_core_case(), reset_axi_case(),
             mixed_case("backpressure", 4), keys_case(), tags_case(), special_case(), nolast_case(), strand_case(),
             swapped_case(), tails_case()]
    for case in cases:
        case.write()


if __name__ == "__main__":
    main()
