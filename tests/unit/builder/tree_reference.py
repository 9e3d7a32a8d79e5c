"""Tree construction, node format and primitive lines, written from the specification."""


def highest_digit(a, b):
    diff = a ^ b
    if diff == 0:
        return -1
    return (diff.bit_length() - 1) // 3


def union(boxes):
    lo = [min(b[a][0] for b in boxes) for a in range(3)]
    hi = [max(b[a][1] for b in boxes) for a in range(3)]
    return tuple((lo[a], hi[a]) for a in range(3))


def unpack_box(word):
    return tuple(((word >> (20 * a)) & 1023, (word >> (20 * a + 10)) & 1023) for a in range(3))


def pack_box(box):
    return sum((box[a][0] << (20 * a)) | (box[a][1] << (20 * a + 10)) for a in range(3))


def scale_exponent(lo, hi):
    e = 0
    while hi - lo + 1 > (256 << e):
        e += 1
    return e


def encode_node(slots):
    """slots: list of (box, ref, leaf)."""
    box = union([s[0] for s in slots])
    line = 0
    exps = [scale_exponent(*box[a]) for a in range(3)]
    for c, (cbox, ref, leaf) in enumerate(slots):
        planes = 0
        for a in range(3):
            lo = box[a][0]
            qlo = (cbox[a][0] - lo) >> exps[a]
            qhi = (cbox[a][1] - lo) >> exps[a]
            planes |= qlo << (16 * a)
            planes |= qhi << (16 * a + 8)
        line |= planes << (48 * c)
        line |= 1 << (426 + c)
        if leaf:
            line |= 1 << (434 + c)
        line |= ref << (442 + 8 * c)
    for a in range(3):
        line |= box[a][0] << (384 + 10 * a)
        line |= exps[a] << (414 + 4 * a)
    return line


def encode_leaf_record(first, count):
    return (1 << 506) | (first << 442) | ((count - 1) << 450)


class Build:
    def __init__(self, trace=None):
        self.nodes = []
        self.trace = trace

    def write(self, line, step, level, kind):
        self.nodes.append(line)
        if self.trace is not None:
            self.trace.append((step, level, kind))
        return len(self.nodes) - 1


def build_tree(keys, boxes, trace=None):
    """keys, boxes in sorted order. Returns the list of node lines."""
    n = len(keys)
    build = Build(trace)
    levels = [[] for _ in range(10)]
    # pending[l] maps step -> item arriving at level l
    operations = []
    # collect operations: (step, level, boundary)
    leaf_first = 0
    events = {}
    for e in range(n):
        end = e == n - 1
        j = 10 if end else highest_digit(keys[e], keys[e + 1])
        events[e] = j
    # run step by step
    items = {}
    last_step = n - 1 + 10
    for step in range(last_step + 1):
        # level -1
        e = step
        if e < n:
            j = events[e]
            if j >= 0:
                count = e - leaf_first + 1
                box = union(boxes[leaf_first:e + 1])
                if count == 1:
                    slot = (box, leaf_first, True)
                else:
                    ref = build.write(encode_leaf_record(leaf_first, count), step, -1, 'leaf')
                    slot = (box, ref, False)
                items[(0, e)] = [slot]
                leaf_first = e + 1
        for level in range(10):
            e = step - level - 1
            if e < 0 or e >= n:
                continue
            j = events[e]
            if (level, e) not in items:
                continue
            item = items.pop((level, e))
            slots = levels[level]
            k = len(item)
            if len(slots) + k <= 8:
                slots.extend(item)
            elif k == 1:
                box = union([s[0] for s in slots])
                ref = build.write(encode_node(slots), step, level, 'spill')
                slots[:] = [(box, ref, False)] + item
            elif len(slots) < 8:
                box = union([s[0] for s in item])
                ref = build.write(encode_node(item), step, level, 'item')
                slots.append((box, ref, False))
            else:
                box = union([s[0] for s in slots])
                ref = build.write(encode_node(slots), step, level, 'spill')
                slots[:] = [(box, ref, False)]
                if k <= 7:
                    slots.extend(item)
                else:
                    box = union([s[0] for s in item])
                    ref = build.write(encode_node(item), step, level, 'item')
                    slots.append((box, ref, False))
            if level < 9:
                if j >= level + 1:
                    items[(level + 1, e)] = list(slots)
                    slots.clear()
            elif j == 10:
                build.write(encode_node(slots), step, 9, 'root')
                slots.clear()
    return build.nodes


def primitive_lines(ids):
    lines = []
    for j in range(0, len(ids), 16):
        line = 0
        for p, ident in enumerate(ids[j:j + 16]):
            line |= ident << (32 * p)
        lines.append(line)
    return lines


def expected_lines(keys, boxes, ids, node_base, prim_base):
    """Return the sorted list of (address, line) and the node count."""
    nodes = build_tree(keys, boxes)
    lines = [(node_base + 64 * i, line) for i, line in enumerate(nodes)]
    lines += [(prim_base + 64 * j, line) for j, line in enumerate(primitive_lines(ids))]
    return lines, len(nodes)
