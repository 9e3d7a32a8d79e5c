# Amla-BVH reference model

import struct

CELLS = 1024
LEVELS = 10
SLOTS = 8
CHUNK_LIMIT = 256
PRIMS_PER_LINE = 16
LINE_BYTES = 64
TAGS = 8
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

NOT_ARMED = 1
CLAIMED = 2
OVERLENGTH = 4

MAGIC = 0x414D4C41


# FP32 bit patterns

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def extent_exponent(extent):
    exponent = extent & 0xFF
    return exponent - 256 if exponent & 0x80 else exponent


def grid_value(bits, exponent):
    """Return (F(v), nan) for an FP32 bit pattern and a signed extent exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    # special values
    if biased == 0xFF:
        if fraction:
            return 0, True
        return (INT32_MIN if sign else INT32_MAX), False
    if biased == 0:
        return 0, False

    # v * 2**(10-E) = mantissa * 2**shift, floored
    # A right shift of a negative Python integer rounds toward minus infinity, which is the floor.
    mantissa = fraction | (1 << 23)
    if sign:
        mantissa = -mantissa
    shift = biased - 150 + 10 - exponent
    if shift >= 0:
        value = mantissa << shift
    else:
        value = mantissa >> -shift
    return max(INT32_MIN, min(INT32_MAX, value)), False


def cell(value, origin_cell):
    return max(0, min(CELLS - 1, value - origin_cell))


# Descriptor

class Descriptor:
    def __init__(self, origin, extent, node_base, prim_base):
        self.origin = tuple(bits & 0xFFFFFFFF for bits in origin)
        self.extent = extent & 0xFF
        self.node_base = node_base & 0xFFFFFFC0
        self.prim_base = prim_base & 0xFFFFFFC0

    @property
    def exponent(self):
        return extent_exponent(self.extent)

    def origin_cells(self):
        return tuple(grid_value(bits, self.exponent)[0] for bits in self.origin)

    def words(self):
        return list(self.origin) + [self.extent, self.node_base, self.prim_base]


# Quantizer

def quantize(data, exponent, origin_cells):
    """Box (xlo, xhi, ylo, yhi, zlo, zhi) and centroid cells of nine FP32 bit patterns."""
    box = []
    centroid = []
    for axis in range(3):
        cells = []
        nan = False
        for vertex in range(3):
            value, is_nan = grid_value(data[3 * vertex + axis], exponent)
            nan = nan or is_nan
            cells.append(cell(value, origin_cells[axis]))
        if nan:
            box += [0, CELLS - 1]
            centroid.append(511)
        else:
            box += [min(cells), max(cells)]
            centroid.append(sum(cells) // 3)
    return tuple(box), tuple(centroid)


def morton_key(centroid):
    key = 0
    for bit in range(10):
        key |= ((centroid[0] >> bit) & 1) << (3 * bit + 2)
        key |= ((centroid[1] >> bit) & 1) << (3 * bit + 1)
        key |= ((centroid[2] >> bit) & 1) << (3 * bit)
    return key


def key_digit(key, digit):
    return (key >> (3 * digit)) & 7


def highest_digit(key_a, key_b):
    """Highest digit in which two keys differ, or None when they are equal."""
    difference = key_a ^ key_b
    if difference == 0:
        return None
    return (difference.bit_length() - 1) // 3


def pack_box(box):
    word = 0
    for field, value in enumerate(box):
        word |= value << (10 * field)
    return word


def union(boxes):
    boxes = list(boxes)
    result = []
    for axis in range(3):
        result.append(min(box[2 * axis] for box in boxes))
        result.append(max(box[2 * axis + 1] for box in boxes))
    return tuple(result)


# Nodes and lines

class Slot:
    def __init__(self, box, reference, leaf):
        self.box = box
        self.reference = reference
        self.leaf = leaf

    def __repr__(self):
        kind = "prim" if self.leaf else "node"
        return f"Slot({kind} {self.reference}, {self.box})"


class Node:
    """A written node: an inner node with slots or a leaf record."""

    def __init__(self, index, slots=None, first=None, count=None, step=None, level=None, cause=""):
        self.index = index
        self.slots = slots or []
        self.first = first
        self.count = count
        self.step = step
        self.level = level
        self.cause = cause

    @property
    def is_leaf_record(self):
        return self.first is not None

    @property
    def box(self):
        return union(slot.box for slot in self.slots)

    def encode(self):
        return encode_leaf_record(self.first, self.count) if self.is_leaf_record else encode_node(self.slots)

    def __repr__(self):
        if self.is_leaf_record:
            return f"Node({self.index} leaf record first {self.first} count {self.count})"
        return f"Node({self.index} {self.cause} step {self.step} level {self.level} {self.slots})"


def scale_exponent(low, high):
    exponent = 0
    while high - low + 1 > 256 << exponent:
        exponent += 1
    return exponent


def encode_node(slots):
    assert 1 <= len(slots) <= SLOTS
    frame = union(slot.box for slot in slots)
    lows = [frame[2 * axis] for axis in range(3)]
    exponents = [scale_exponent(frame[2 * axis], frame[2 * axis + 1]) for axis in range(3)]
    line = 0

    # planes
    for position, slot in enumerate(slots):
        for axis in range(3):
            plane_low = (slot.box[2 * axis] - lows[axis]) >> exponents[axis]
            plane_high = (slot.box[2 * axis + 1] - lows[axis]) >> exponents[axis]
            assert 0 <= plane_low <= plane_high <= 255
            line |= plane_low << (48 * position + 16 * axis)
            line |= plane_high << (48 * position + 16 * axis + 8)

    # frame
    for axis in range(3):
        line |= lows[axis] << (384 + 10 * axis)
        line |= exponents[axis] << (414 + 4 * axis)

    # valid, leaf and references
    for position, slot in enumerate(slots):
        assert 0 <= slot.reference <= 255
        line |= 1 << (426 + position)
        if slot.leaf:
            line |= 1 << (434 + position)
        line |= slot.reference << (442 + 8 * position)
    return line


def encode_leaf_record(first, count):
    assert 0 <= first <= 255 and 2 <= count <= 256
    return (1 << 506) | (first << 442) | ((count - 1) << 450)


def line_words(line):
    return [(line >> (32 * word)) & 0xFFFFFFFF for word in range(16)]


def primitive_lines(ids):
    lines = []
    for start in range(0, len(ids), PRIMS_PER_LINE):
        line = 0
        for place, identifier in enumerate(ids[start:start + PRIMS_PER_LINE]):
            line |= (identifier & 0xFFFFFFFF) << (32 * place)
        lines.append(line)
    return lines


# Builder

class Builder:
    """Level algorithm over one chunk's sorted keys and boxes."""

    def __init__(self, keys, boxes):
        self.keys = keys
        self.boxes = boxes
        self.nodes = []
        self.open = [[] for _ in range(LEVELS)]
        self.pending = {}
        self.pulls = 0
        self.spills = 0
        self.item_nodes = 0

    def write(self, step, level, cause, slots=None, first=None, count=None):
        node = Node(len(self.nodes), slots=list(slots) if slots else None, first=first, count=count,
                    step=step, level=level, cause=cause)
        self.nodes.append(node)
        return node

    def node_slot(self, node):
        return Slot(node.box, node.index, False)

    def add_item(self, step, level, item):
        slots = self.open[level]
        held = len(slots)
        size = len(item)

        # pull
        if held + size <= SLOTS:
            if size > 1:
                self.pulls += 1
            slots.extend(item)
            return

        # spill
        if held == SLOTS:
            node = self.write(step, level, "spill", slots)
            self.spills += 1
            slots[:] = [self.node_slot(node)]
            if size <= SLOTS - 1:
                if size > 1:
                    self.pulls += 1
                slots.extend(item)
                return

        # item written as a node
        node = self.write(step, level, "item", item)
        self.item_nodes += 1
        slots.append(self.node_slot(node))

    def run(self):
        # Pending items are keyed by boundary, because within one step level l - 1 runs first and
        # may pass up the next boundary's item before level l has taken the previous one.
        count = len(self.keys)
        run_start = 0
        for step in range(count + LEVELS):
            for level in range(-1, LEVELS):
                boundary = step - level - 1
                if not 0 <= boundary < count:
                    continue
                end = boundary == count - 1
                digit = None if end else highest_digit(self.keys[boundary], self.keys[boundary + 1])

                # leaf
                if level == -1:
                    if end or digit is not None:
                        size = boundary + 1 - run_start
                        box = union(self.boxes[run_start:boundary + 1])
                        if size == 1:
                            slot = Slot(box, run_start, True)
                        else:
                            record = self.write(step, level, "leaf record", first=run_start, count=size)
                            slot = Slot(box, record.index, False)
                        self.pending[(0, boundary)] = [slot]
                        run_start = boundary + 1
                    continue

                # add the item from below
                item = self.pending.pop((level, boundary), None)
                closes = end or (digit is not None and digit >= level + 1)
                if item is None:
                    assert not closes
                    continue
                self.add_item(step, level, item)

                # close
                if not closes:
                    continue
                if level == LEVELS - 1:
                    self.write(step, level, "root", self.open[level])
                    self.open[level] = []
                else:
                    self.pending[(level + 1, boundary)] = self.open[level]
                    self.open[level] = []
        assert not self.pending
        assert len(self.nodes) <= CHUNK_LIMIT
        return self.nodes


class Build:
    """One chunk built with one descriptor."""

    def __init__(self, descriptor, triangles):
        assert 1 <= len(triangles) <= CHUNK_LIMIT
        self.descriptor = descriptor
        self.triangles = triangles
        exponent = descriptor.exponent
        origin_cells = descriptor.origin_cells()

        # quantize
        quantized = [quantize(data, exponent, origin_cells) for _, data in triangles]
        self.boxes = [box for box, _ in quantized]
        self.centroids = [centroid for _, centroid in quantized]
        self.keys = [morton_key(centroid) for centroid in self.centroids]

        # sort
        self.order = sorted(range(len(triangles)), key=lambda arrival: (self.keys[arrival], arrival))
        sorted_keys = [self.keys[arrival] for arrival in self.order]
        sorted_boxes = [self.boxes[arrival] for arrival in self.order]

        # build
        self.builder = Builder(sorted_keys, sorted_boxes)
        self.nodes = self.builder.run()
        self.node_lines = [node.encode() for node in self.nodes]
        self.prim_lines = primitive_lines([triangles[arrival][0] for arrival in self.order])

    @property
    def node_count(self):
        return len(self.nodes)

    def lines(self):
        result = []
        for index, line in enumerate(self.node_lines):
            result.append(((self.descriptor.node_base + LINE_BYTES * index) & 0xFFFFFFFF, line))
        for index, line in enumerate(self.prim_lines):
            result.append(((self.descriptor.prim_base + LINE_BYTES * index) & 0xFFFFFFFF, line))
        return result


# Claims and errors

class Claims:
    """Armed and claim bits of the eight tags as the lanes see them."""

    def __init__(self):
        self.armed = [False] * TAGS
        self.claimed = [False] * TAGS

    def arm(self, tag):
        self.armed[tag] = True
        self.claimed[tag] = False

    def reset(self):
        self.armed = [False] * TAGS
        self.claimed = [False] * TAGS

    def start(self, requests):
        """Start chunks in one cycle; requests is a list of (lane, tag). Returns {lane: error bits}."""
        outcome = {}
        for lane, tag in sorted(requests):
            if not self.armed[tag]:
                outcome[lane] = NOT_ARMED
            elif self.claimed[tag]:
                outcome[lane] = CLAIMED
            else:
                self.claimed[tag] = True
                outcome[lane] = 0
        return outcome


def split_chunks(beats):
    """Split one lane's beats (tag, triangle, last) into chunks (tag, triangles, overlength)."""
    chunks = []
    current = []
    tag = None
    for beat_tag, triangle, last in beats:
        if not current:
            tag = beat_tag
        current.append(triangle)
        if last or len(current) == CHUNK_LIMIT:
            chunks.append((tag, current, not last))
            current = []
    if current:
        chunks.append((tag, current, False))
    return chunks
