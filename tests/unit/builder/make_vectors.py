#!/usr/bin/env python3
"""Write sorted-stream vectors and expected lines for the builder testbench."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import amla_model  # noqa: E402
import geometry  # noqa: E402


def cell_box(cells):
    """Key and box (x low, x high, y low, ...) of a triangle given its three vertex cells."""
    box = tuple(f(c[a] for c in cells) for a in range(3) for f in (min, max))
    centroid = [(box[2 * a] + box[2 * a + 1]) >> 1 for a in range(3)]
    return amla_model.morton_key(centroid), box


def point(x, y, z):
    return cell_box([(x, y, z)] * 3)


def surface_patch(rnd, kind):
    """A 16 x 8 quad patch quantized on a 1,024-cell grid."""
    scale = 1024.0
    ox, oy = rnd.uniform(0.05, 0.3), rnd.uniform(0.05, 0.3)
    size = rnd.uniform(0.2, 0.6)
    vertices = {}
    for i in range(17):
        for j in range(9):
            u, v = i / 16, j / 8
            if kind == 'sphere':
                theta, phi = ox + u * size * 3, oy + v * size * 2
                p = (0.5 + 0.45 * math.cos(theta) * math.cos(phi),
                     0.5 + 0.45 * math.sin(theta) * math.cos(phi),
                     0.5 + 0.45 * math.sin(phi))
            else:
                p = (ox + size * u, oy + size * v * 0.8,
                     0.4 + 0.1 * math.sin(5 * u + ox) * math.cos(4 * v + oy))
            vertices[(i, j)] = tuple(min(1023, max(0, math.floor(c * scale))) for c in p)
    triangles = []
    for i in range(16):
        for j in range(8):
            a, b = vertices[(i, j)], vertices[(i + 1, j)]
            c, d = vertices[(i, j + 1)], vertices[(i + 1, j + 1)]
            triangles.append(cell_box([a, b, c]))
            triangles.append(cell_box([b, d, c]))
    return triangles


def model_chunk(workload, seed):
    """Keys and boxes of a reference-model workload chunk, in arrival order."""
    triangles, descriptor = geometry.chunk(workload, seed)
    build = amla_model.Build(descriptor, triangles)
    return list(zip(build.keys, build.boxes))


def chunk_of(name, rnd):
    if name in geometry.WORKLOADS:
        return model_chunk(name, rnd.randrange(1 << 16))
    if name == 'one':
        return [point(3, 700, 9)]
    if name == 'two':
        return [point(5, 5, 5), point(900, 10, 3)]
    if name == 'two_equal':
        return [point(5, 5, 5), point(5, 5, 5)]
    if name == 'equal':
        return [cell_box([(100, 200, 300), (101 + i % 3, 200, 300), (100, 202, 301)]) for i in range(256)]
    if name == 'wide':
        return [point(4 * (i % 16), 4 * (i // 16), 0) for i in range(256)]
    if name == 'spill':
        return [point(i, 0, 0) for i in range(0, 72)]
    if name in ('strand_x', 'strand_y', 'strand_z'):
        axis = 'xyz'.index(name[-1])
        cells = []
        for i in range(256):
            c = [0, 0, 0]
            c[axis] = i * 4
            cells.append(point(*c))
        return cells
    if name == 'plane':
        return [point(i % 16 * 8 + 100, i // 16 * 8 + 300, 512) for i in range(256)]
    if name == 'random':
        return [cell_box([(rnd.randrange(1024), rnd.randrange(1024), rnd.randrange(1024)) for _ in range(3)])
                for _ in range(rnd.randrange(1, 257))]
    if name == 'points':
        return [point(rnd.randrange(1024), rnd.randrange(1024), rnd.randrange(1024)) for _ in range(256)]
    if name == 'clustered':
        base = [rnd.randrange(900) for _ in range(3)]
        return [point(*(b + rnd.randrange(64) for b in base)) for _ in range(rnd.randrange(1, 257))]
    if name in ('sphere', 'height'):
        return surface_patch(rnd, name)
    raise ValueError(name)


SUITES = {
    'one': ['one'],
    'two': ['two', 'two_equal'],
    'equal': ['equal'],
    'spill': ['spill', 'wide'],
    'strands': ['strand_x', 'strand_y', 'strand_z'],
    'plane': ['plane'],
    'random': ['points', 'random', 'random', 'clustered', 'clustered'],
    'surface': ['sphere', 'height', 'height', 'sphere', 'height', 'height'],
    'workload': list(geometry.SURFACES) * 2,
    'workload_long': list(geometry.SURFACES) * 10,
    'adversarial': [name for name in geometry.WORKLOADS if name not in geometry.SURFACES],
    'mixed': ['one', 'two', 'one', 'two_equal', 'one', 'equal', 'one', 'spill', 'random', 'one', 'one',
              'one', 'one', 'strand_z', 'clustered', 'two', 'height', 'one'],
}


def write_suite(path, names, seed):
    rnd = random.Random(seed)
    words = []
    chunks = [chunk_of(name, rnd) for name in names]
    words.append(len(chunks))
    total_lines = 0
    for number, triangles in enumerate(chunks):
        n = len(triangles)
        node_base = 0x01000000 + number * 0x4000
        prim_base = 0x80000000 + number * 0x400
        ids = [rnd.getrandbits(32) for _ in range(n)]
        order = sorted(range(n), key=lambda a: (triangles[a][0], a))
        keys = [triangles[a][0] for a in order]
        boxes = [triangles[a][1] for a in order]
        sorted_ids = [ids[a] for a in order]
        nodes = amla_model.Builder(keys, boxes).run()
        lines = [(node_base + 64 * index, node.encode()) for index, node in enumerate(nodes)]
        lines += [(prim_base + 64 * index, line)
                  for index, line in enumerate(amla_model.primitive_lines(sorted_ids))]
        count = len(nodes)
        words += [n, node_base >> 6, prim_base >> 6, count]
        for a in order:
            words += [triangles[a][0], a]
        for a in range(n):
            packed = amla_model.pack_box(triangles[a][1])
            words += [packed & 0xFFFFFFFF, packed >> 32, ids[a]]
        words.append(len(lines))
        for address, line in lines:
            words.append(address)
            words += [(line >> (32 * k)) & 0xFFFFFFFF for k in range(16)]
        total_lines += len(lines)
        print(f'  chunk {number}: {n} triangles, {count} nodes, {len(lines)} lines')
    with open(path, 'w') as out:
        out.write(f'// generated by make_vectors.py, seed {seed}\n')
        for word in words:
            out.write(f'{word:08x}\n')
    return len(words), total_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'lane', 'builder', 'vectors'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('suites', nargs='*', default=sorted(SUITES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for suite in arguments.suites:
        print(f'suite {suite}')
        size, lines = write_suite(os.path.join(arguments.out, suite + '.hex'), SUITES[suite], arguments.seed)
        print(f'  {size} words, {lines} lines')


if __name__ == '__main__':
    main()
