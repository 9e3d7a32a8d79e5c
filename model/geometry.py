# Test geometry for Amla-BVH

import math
import random

from amla_model import Descriptor, float_bits, bits_float, grid_value, CELLS

PATCH_COLUMNS = 16
PATCH_ROWS = 8


# Vector helpers

def add(a, b):
    return [a[i] + b[i] for i in range(3)]


def scale(a, factor):
    return [a[i] * factor for i in range(3)]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def normalize(a):
    length = math.sqrt(sum(value * value for value in a))
    return [value / length for value in a]


def random_direction(rng):
    while True:
        vector = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(value * value for value in vector))
        if 0.1 < length <= 1.0:
            return [value / length for value in vector]


def random_frame(rng):
    normal = random_direction(rng)
    helper = [1.0, 0.0, 0.0] if abs(normal[0]) < 0.9 else [0.0, 1.0, 0.0]
    tangent = normalize(cross(normal, helper))
    bitangent = cross(normal, tangent)
    return tangent, bitangent, normal


def to_bits(triangles):
    return [[float_bits(value) for vertex in triangle for value in vertex] for triangle in triangles]


def grid_triangles(points):
    """Split a grid of vertices (rows of columns) into two triangles per quad, row by row."""
    triangles = []
    for row in range(len(points) - 1):
        for column in range(len(points[row]) - 1):
            a = points[row][column]
            b = points[row][column + 1]
            c = points[row + 1][column]
            d = points[row + 1][column + 1]
            triangles.append([a, b, d])
            triangles.append([a, d, c])
    return triangles


# Surface patches of 8 x 16 quads

def plane_patch(rng, tilted=True):
    spacing = 2.0 ** rng.uniform(-6.0, 6.0)
    centre = [rng.uniform(-1000.0, 1000.0) * spacing for _ in range(3)]
    if tilted:
        tangent, bitangent, _ = random_frame(rng)
    else:
        tangent, bitangent = [1.0, 0.0, 0.0], [0.0, 1.0, 0.0]
    points = [[add(centre, add(scale(tangent, column * spacing), scale(bitangent, row * spacing)))
               for column in range(PATCH_COLUMNS + 1)] for row in range(PATCH_ROWS + 1)]
    return grid_triangles(points)


def sphere_patch(rng):
    radius = 2.0 ** rng.uniform(-4.0, 8.0)
    centre = [rng.uniform(-4.0, 4.0) * radius for _ in range(3)]
    tangent, bitangent, normal = random_frame(rng)
    step = rng.uniform(0.02, 0.08)
    latitude0 = rng.uniform(-1.2, 1.2 - PATCH_ROWS * step)
    longitude0 = rng.uniform(0.0, 2.0 * math.pi)
    points = []
    for row in range(PATCH_ROWS + 1):
        latitude = latitude0 + row * step
        points.append([])
        for column in range(PATCH_COLUMNS + 1):
            longitude = longitude0 + column * step / max(0.3, math.cos(latitude))
            direction = add(add(scale(tangent, math.cos(latitude) * math.cos(longitude)),
                                scale(bitangent, math.cos(latitude) * math.sin(longitude))),
                            scale(normal, math.sin(latitude)))
            points[row].append(add(centre, scale(direction, radius)))
    return grid_triangles(points)


def heightfield_patch(rng):
    spacing = 2.0 ** rng.uniform(-4.0, 4.0)
    origin = [rng.uniform(-500.0, 500.0) * spacing for _ in range(3)]
    waves = [(rng.uniform(0.2, 1.2), rng.uniform(0.2, 1.2), rng.uniform(0.0, 6.3), rng.uniform(0.3, 1.5))
             for _ in range(4)]
    points = []
    for row in range(PATCH_ROWS + 1):
        points.append([])
        for column in range(PATCH_COLUMNS + 1):
            height = sum(amplitude * math.sin(fx * column + fy * row + phase)
                         for fx, fy, phase, amplitude in waves)
            points[row].append(add(origin, [column * spacing, row * spacing, height * spacing]))
    return grid_triangles(points)


# Points and strands

def random_points(rng, count=256):
    size = 2.0 ** rng.uniform(-4.0, 6.0)
    centre = [rng.uniform(-100.0, 100.0) * size for _ in range(3)]
    triangles = []
    for _ in range(count):
        base = add(centre, [rng.uniform(0.0, size) for _ in range(3)])
        triangles.append([add(base, [rng.uniform(0.0, size / 256.0) for _ in range(3)]) for _ in range(3)])
    return triangles


def strand(rng, axis, count=256):
    step = 2.0 ** rng.uniform(-8.0, 2.0)
    width = step * 0.25
    position = [rng.uniform(-1000.0, 1000.0) * step for _ in range(3)]
    points = []
    for _ in range(count + 1):
        points.append(list(position))
        position[axis] += step
        for other in range(3):
            if other != axis:
                position[other] += rng.uniform(-0.1, 0.1) * step
    offset = [0.0, 0.0, 0.0]
    offset[(axis + 1) % 3] = width
    return [[points[index], points[index + 1], add(points[index], offset)] for index in range(count)]


# Scene box

def scene_descriptor(triangles, node_base=0, prim_base=0):
    """Smallest power-of-two scene box, with its origin at the chunk's low corner."""
    origin = []
    highest = []
    for axis in range(3):
        values = [bits for triangle in triangles for bits in triangle[axis::3]]
        origin.append(min(values, key=bits_float))
        highest.append(max(values, key=bits_float))
    extent = max(bits_float(highest[axis]) - bits_float(origin[axis]) for axis in range(3))
    exponent = max(-128, math.frexp(extent)[1] - 2) if extent > 0 else -128
    while exponent < 127:
        if all(grid_value(highest[axis], exponent)[0] - grid_value(origin[axis], exponent)[0] <= CELLS - 1
               for axis in range(3)):
            break
        exponent += 1
    return Descriptor(origin, exponent & 0xFF, node_base, prim_base)


WORKLOADS = {
    "axis-aligned plane": lambda rng: plane_patch(rng, tilted=False),
    "tilted plane": lambda rng: plane_patch(rng, tilted=True),
    "sphere": sphere_patch,
    "heightfield": heightfield_patch,
    "random points": random_points,
    "strand along x": lambda rng: strand(rng, 0),
    "strand along y": lambda rng: strand(rng, 1),
    "strand along z": lambda rng: strand(rng, 2),
}

SURFACES = ("axis-aligned plane", "tilted plane", "sphere", "heightfield")


def chunk(workload, seed):
    """Triangles (ID, nine FP32 bit patterns) and descriptor of one chunk."""
    rng = random.Random(f"{workload} {seed}")
    triangles = to_bits(WORKLOADS[workload](rng))
    return [(index, data) for index, data in enumerate(triangles)], scene_descriptor(triangles)
