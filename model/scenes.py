import random

from kmb_model import (
    beat_data,
    key_fields,
    key_morton,
    key_owner,
    key_sets,
    make_key,
    morton,
    shift_of,
)


def stride_code(tag, code):
    return code << (2 * tag)


def ordered(voxels, shift):
    unique = set(voxels)
    return sorted(unique, key=lambda v: morton(v[0] >> shift, v[1] >> shift, v[2] >> shift))


def layer(voxels, tag=0, stride=0):
    shift = shift_of(stride, tag)
    sequence = ordered(voxels, shift)
    beats = [(beat_data(x, y, z, tag), False) for x, y, z in sequence]
    beats[-1] = (beats[-1][0], True)
    return stride, beats


def raw_layer(items, stride=0):
    beats = []
    for item in items:
        high = item[4] if len(item) > 4 else 0
        beats.append((beat_data(item[0], item[1], item[2], item[3], high), False))
    beats[-1] = (beats[-1][0], True)
    return stride, beats


# room scenes

def box_surfaces(cells, x0, y0, x1, y1, top, front=True, sides=True):
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            cells.add((x, y, top))
    for z in range(1, top):
        if front:
            for x in range(x0, x1 + 1):
                cells.add((x, y0, z))
        if sides:
            for y in range(y0, y1 + 1):
                cells.add((x0, y, z))
                cells.add((x1, y, z))


def table(cells, x0, y0, x1, y1, top):
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            cells.add((x, y, top))
    for x, y in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
        for z in range(1, top):
            cells.add((x, y, z))


def room_cells(rng, size, furniture):
    width, depth, height = size
    cells = set()

    # floor
    for x in range(width):
        for y in range(depth):
            cells.add((x, y, 0))

    # walls seen from the camera side at y = 0
    for z in range(height):
        for y in range(depth):
            cells.add((0, y, z))
            cells.add((width - 1, y, z))
        for x in range(width):
            cells.add((x, depth - 1, z))

    # furniture standing on the floor
    for _ in range(furniture):
        span_x = rng.randint(max(3, width // 8), max(4, width // 3))
        span_y = rng.randint(max(3, depth // 8), max(4, depth // 3))
        top = rng.randint(max(2, height // 5), max(3, height // 2))
        x0 = rng.randint(2, max(2, width - span_x - 3))
        y0 = rng.randint(2, max(2, depth - span_y - 3))
        if rng.random() < 0.5:
            table(cells, x0, y0, x0 + span_x, y0 + span_y, top)
        else:
            box_surfaces(cells, x0, y0, x0 + span_x, y0 + span_y, top)
    return cells


def room(seed, size=(32, 24, 16), tag=0, stride=0, furniture=3, dropout=0.08, origin=None):
    rng = random.Random(seed)
    shift = shift_of(stride, tag)
    cells = room_cells(rng, size, furniture)
    cells = [cell for cell in sorted(cells) if rng.random() >= dropout]
    limit = 4095 >> shift
    if origin is None:
        origin = tuple(rng.randint(0, limit - extent) for extent in size)
    voxels = [((x + origin[0]) << shift, (y + origin[1]) << shift, (z + origin[2]) << shift) for x, y, z in cells]
    return layer(voxels, tag, stride)


# all-hit layers

def all_hit_voxels(groups):
    # inner 6x6x6 of each block, so no lookup leaves its block
    voxels = []
    for gx, gy, gz in groups:
        for bx in range(2):
            for by in range(2):
                for bz in range(2):
                    cx, cy, cz = gx + bx, gy + by, gz + bz
                    for x in range(1, 7):
                        for y in range(1, 7):
                            for z in range(1, 7):
                                voxels.append((cx * 8 + x, cy * 8 + y, cz * 8 + z))
    return voxels


# keys that share hashes

def hash_vector(key):
    first, second = key_sets(key)
    return key_owner(key) | (first << 3) | (second << 11)


def hash_basis():
    # the hashes are linear, so keys that differ by a kernel element share slice and sets
    pivots = {}
    kernel = []
    for bit in range(27):
        vector, combination = hash_vector(1 << bit), 1 << bit
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = (vector, combination)
                break
            vector ^= pivots[top][0]
            combination ^= pivots[top][1]
        if not vector:
            kernel.append(combination)
    return pivots, kernel


def hash_kernel():
    span = [0]
    for element in hash_basis()[1]:
        span += [value ^ element for value in span]
    return span


def key_with(slice_number, first, second):
    # None where the hashes cannot reach that slice and pair of sets
    pivots = hash_basis()[0]
    vector = slice_number | (first << 3) | (second << 11)
    key = 0
    while vector:
        top = vector.bit_length() - 1
        if top not in pivots:
            return None
        vector ^= pivots[top][0]
        key ^= pivots[top][1]
    return key


def demorton_key(code):
    cx = cy = cz = 0
    for i in range(9):
        cx |= ((code >> (3 * i)) & 1) << i
        cy |= ((code >> (3 * i + 1)) & 1) << i
        cz |= ((code >> (3 * i + 2)) & 1) << i
    return make_key(cx, cy, cz)


def block_voxel(key, x, y, z, shift=0):
    cx, cy, cz = key_fields(key)
    return ((cx * 8 + x) << shift, (cy * 8 + y) << shift, (cz * 8 + z) << shift)


# directed cases

def workload_layers(seed):
    hits = all_hit_voxels([(40, 20, 10), (42, 20, 10)])
    return [layer(hits), room(seed, size=(32, 24, 16), furniture=3)]


def strides_layers(seed):
    return [
        room(seed, size=(14, 10, 8), tag=1, stride=stride_code(1, 1), furniture=2),
        room(seed + 1, size=(12, 10, 8), tag=2, stride=stride_code(2, 2), furniture=2),
        room(seed + 2, size=(12, 8, 8), tag=9, stride=stride_code(9, 3) | stride_code(0, 1), furniture=1),
    ]


def drops_layers():
    layers = []

    # order, duplicate, tag and ignored upper bits at stride 1
    layers.append(raw_layer([
        (0, 0, 0, 0),
        (8, 0, 0, 0),
        (0, 0, 0, 0),
        (1, 0, 0, 0),
        (8, 0, 0, 0),
        (9, 0, 0, 0),
        (9, 1, 0, 0),
        (10, 0, 0, 1),
        (10, 0, 0, 0, 0xABCDEF),
        (11, 0, 0, 0),
    ], stride=stride_code(1, 1)))

    # misaligned voxels at stride 2, the last one too
    layers.append(raw_layer([
        (0, 0, 0, 2),
        (2, 0, 0, 2),
        (3, 0, 0, 2),
        (2, 2, 0, 2),
        (4, 1, 0, 2),
        (4, 0, 0, 2),
        (2, 0, 0, 2),
        (6, 0, 0, 2),
        (7, 2, 2, 2),
    ], stride=stride_code(2, 1)))

    # tag, duplicate and order on the last beat
    layers.append(raw_layer([(100, 100, 100, 0), (101, 100, 100, 0), (100, 101, 100, 0), (101, 101, 100, 5)],
                            stride=stride_code(5, 2)))
    layers.append(raw_layer([(200, 200, 200, 0), (201, 200, 200, 0), (201, 200, 200, 0)]))
    layers.append(raw_layer([(300, 300, 300, 0), (301, 300, 300, 0), (300, 300, 300, 0)]))

    # every voxel dropped, the first one included
    layers.append(raw_layer([(2, 0, 0, 3), (4, 0, 0, 4), (4, 4, 1, 3), (8, 8, 6, 3), (6, 0, 0, 3)],
                            stride=stride_code(3, 2)))

    # a tag whose stride scales onto an accepted voxel
    layers.append(raw_layer([(1, 0, 0, 0), (2, 0, 0, 1), (3, 0, 0, 0), (2, 1, 0, 0), (3, 1, 0, 0)],
                            stride=stride_code(1, 1)))
    return layers


def edges_layers():
    layers = []
    for tag, code in ((0, 0), (1, 1), (2, 3)):
        stride = stride_code(tag, code)
        shift = shift_of(stride, tag)
        top = 4095 >> shift
        middle = top // 2
        scaled = set()
        for x in (0, top):
            for y in (0, top):
                for z in (0, top):
                    scaled.add((x, y, z))
        for axis in range(3):
            for end in (0, top):
                point = [middle, middle, middle]
                point[axis] = end
                scaled.add(tuple(point))
        scaled.update({(1, 0, 0), (top - 1, 0, 0), (0, top - 1, 0), (0, 0, 1)})
        voxels = [(x << shift, y << shift, z << shift) for x, y, z in scaled]
        layers.append(layer(voxels, tag, stride))
    return layers


def cache_layers():
    base = make_key(20, 30, 40)
    other = make_key(21, 30, 40)
    first = [
        block_voxel(base, 7, 3, 3),
        block_voxel(base, 7, 4, 4),
        block_voxel(other, 0, 3, 3),
        block_voxel(other, 0, 4, 4),
    ]

    # rows of the second block change, and an earlier voxel renumbers the rest
    earlier = make_key(20, 30, 39)
    second = [
        block_voxel(earlier, 3, 3, 7),
        block_voxel(base, 7, 3, 3),
        block_voxel(base, 7, 4, 4),
        block_voxel(other, 0, 2, 2),
        block_voxel(other, 0, 4, 3),
    ]
    return [layer(first), layer(second)]


def interior_voxel(key, brick, extra=0):
    bx, by, bz = brick & 1, (brick >> 1) & 1, (brick >> 2) & 1
    return block_voxel(key, 2 + 3 * bx + extra, 2 + 3 * by, 2 + 3 * bz)


def owned_in_group(group, slice_number):
    for low in range(8):
        key = demorton_key(group * 8 + low)
        if key_owner(key) == slice_number:
            return key
    raise AssertionError("no key of the slice in the group")


def collide_layers():
    kernel = hash_kernel()

    # three blocks of one class share slice and both sets
    anchor = make_key(100, 60, 30)
    home = key_owner(anchor)
    members = sorted((anchor ^ element for element in kernel), key=key_morton)
    members = [key for key in members if key_morton(key) > 4096]
    shared = members[0]
    shared_sets = key_sets(shared)
    newcomer = next(key for key in members if key_morton(key) > key_morton(shared) + 40 * 8)
    dropped = next(key for key in members if key_morton(key) > key_morton(newcomer) + 16 * 8 and key_fields(key)[0] % 2 == 0)

    # first block at set 0 of the class, with its way 1 set elsewhere
    code = 0
    while True:
        key = demorton_key(code)
        if key_owner(key) == home and key_sets(key)[0] == shared_sets[0] and key_sets(key)[1] != shared_sets[1]:
            break
        code += 1
    first = key
    assert key_morton(first) < key_morton(shared)

    # single-voxel blocks that keep the slice busy ahead of the displacement
    used0 = {shared_sets[0]}
    used1 = {shared_sets[1], key_sets(first)[1]}
    fillers = []
    group = key_morton(newcomer) // 8 - 1
    while len(fillers) < 12:
        key = owned_in_group(group, home)
        sets = key_sets(key)
        if sets[0] not in used0 and sets[1] not in used1 and key_morton(key) > key_morton(shared):
            fillers.append(key)
            used0.add(sets[0])
            used1.add(sets[1])
        group -= 1
    fillers.sort(key=key_morton)

    # seven voxels of another slice in seven rows right behind the displacement
    code = key_morton(newcomer) + 1
    while key_owner(demorton_key(code)) == home:
        code += 1
    burst = demorton_key(code)
    rows = [(2 * (row & 1), 2 * ((row >> 1) & 1), 2 * (row >> 2)) for row in range(7)]

    # neighbor of the dropped block in the next slice
    cx, cy, cz = key_fields(dropped)
    beside = make_key(cx + 1, cy, cz)

    # a block in way 1 at a set whose way 0 holds a filler, so the walk reads both ways of one set
    kernel = hash_kernel()
    taken0 = [key_sets(key)[0] for key in fillers]
    partner = None
    for address in taken0:
        for target in taken0:
            if target == address or partner is not None:
                continue
            found = key_with(home, target, address)
            if found is not None:
                later = [found ^ element for element in kernel if key_morton(found ^ element) > key_morton(beside)]
                partner = min(later, key=key_morton)
    assert partner is not None

    # dense rows at the far end
    code = (key_morton(partner) // 8 + 4) * 8
    while key_owner(demorton_key(code)) == home:
        code += 1
    dense = demorton_key(code)

    voxels = [interior_voxel(first, 0), interior_voxel(shared, 0)]
    voxels += [interior_voxel(key, 0) for key in fillers]
    voxels.append(interior_voxel(newcomer, 0))
    voxels += [block_voxel(burst, *row) for row in rows]
    voxels += [block_voxel(dropped, 7, y, z) for y, z in ((2, 2), (3, 2), (2, 5), (6, 6))]
    voxels += [block_voxel(beside, 0, y, z) for y, z in ((2, 2), (3, 3), (6, 6))]
    voxels += [interior_voxel(partner, 0), interior_voxel(partner, 7)]
    voxels += [block_voxel(dense, x, y, z) for x in range(4) for y in range(4) for z in range(4)]
    voxels += [block_voxel(dense, x, y, 4) for x in range(2) for y in range(2)]
    pressure = layer(voxels)

    # one slice runs out of bricks
    full = 5
    keys = []
    group = 3000
    while len(keys) < 18:
        key = owned_in_group(group, full)
        if all(key_sets(key)[0] != key_sets(other)[0] for other in keys):
            keys.append(key)
        group += 1
    voxels = []
    for key in keys[:15]:
        voxels += [interior_voxel(key, brick) for brick in range(8)]
    voxels += [interior_voxel(keys[15], brick) for brick in range(6)]
    voxels += [interior_voxel(keys[16], brick, extra) for brick in range(3) for extra in (0, 1)]
    voxels += [interior_voxel(keys[16], brick) for brick in range(3, 8)]
    voxels += [interior_voxel(keys[17], brick) for brick in (0, 5)]
    after = owned_in_group(group + 1, (full + 3) % 8)
    voxels += [interior_voxel(after, brick) for brick in (0, 3, 7)]
    starved = layer(voxels, tag=4)

    return [pressure, starved]


def index_full_layers():
    # 128 full blocks fill every brick store exactly, so only the 65,536th voxel can meet a full index space
    voxels = []
    for cx in range(64, 72):
        for cy in range(32, 36):
            for cz in range(16, 20):
                for x in range(8):
                    for y in range(8):
                        for z in range(8):
                            voxels.append((cx * 8 + x, cy * 8 + y, cz * 8 + z))
    return [layer(voxels)]


def remote_layers():
    # one voxel in each of the eight blocks around a coarse corner, whose
    # lower coordinates are even, so the eight blocks belong to eight slices
    # and 19 of the 27 lookups of every voxel read another slice's row
    voxels = []
    for gx in range(4):
        for gy in range(4):
            for gz in range(4):
                corner = (16 * (50 + 2 * gx) + 7, 16 * (20 + 2 * gy) + 7, 16 * (30 + 2 * gz) + 7)
                for dx in range(2):
                    for dy in range(2):
                        for dz in range(2):
                            voxels.append((corner[0] + dx, corner[1] + dy, corner[2] + dz))
    return [layer(voxels)]


NEIGHBOR_OFFSETS = [(dx, dy, dz) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                    if (dx, dy, dz) != (0, 0, 0)]


def shifted_key(key, offset):
    return make_key(*(value + step for value, step in zip(key_fields(key), offset)))


def corner_row(key, offset):
    # the row of a block at its face, edge or corner toward offset
    cx, cy, cz = key_fields(key)
    low = [6 if step > 0 else 0 if step < 0 else 2 for step in offset]
    return [(cx * 8 + low[0] + x, cy * 8 + low[1] + y, cz * 8 + low[2] + z)
            for x in range(2) for y in range(2) for z in range(2)]


def displacing_pair(first, gap=64):
    # two later blocks of the first one's slice that share its way-0 set and
    # another way-1 set, so the second of them displaces it
    home = key_owner(first)
    first0, first1 = key_sets(first)
    kernel = hash_kernel()
    for second in range(256):
        key = key_with(home, first0, second) if second != first1 else None
        if key is None:
            continue
        later = sorted((key ^ element for element in kernel if key_morton(key ^ element) > key_morton(first) + gap),
                       key=key_morton)
        if len(later) >= 2:
            return later[:2]
    return None


def displacement_group(home, code):
    # a block that will be displaced, with a neighbor block of its own slice
    # and a face neighbor of another slice, both beside the same corner row
    while True:
        first = demorton_key(code)
        code += 1
        if key_owner(first) != home or not all(0 < value < 511 for value in key_fields(first)):
            continue
        same = [offset for offset in NEIGHBOR_OFFSETS if key_owner(shifted_key(first, offset)) == home]
        if not same:
            continue
        toward = same[0]
        faces = [tuple(step if axis == index else 0 for index, step in enumerate(toward))
                 for axis in range(3) if toward[axis]]
        faces = [face for face in faces if key_owner(shifted_key(first, face)) != home]
        if not faces:
            continue

        pair = displacing_pair(first)
        if pair is not None:
            return first, toward, faces[0], pair, code


def displace_layers():
    # a displacement in every slice, and lookups into each displaced block
    # from a block of its own slice and from a block of another slice
    voxels = []
    code = key_morton(make_key(96, 96, 96))
    for home in range(8):
        first, toward, face, pair, code = displacement_group(home, code)
        code += 4096
        row = corner_row(first, toward)
        voxels += row
        for offset in (toward, face):
            voxels += [tuple(value + 2 * step for value, step in zip(voxel, offset)) for voxel in row]
        voxels += [interior_voxel(key, 0) for key in pair]
    displaced = layer(voxels)

    # three blocks of each slice in a row, the third displacing the first,
    # filled in their middle so that every lookup hits; the bench starves
    # every lane in turn in this layer
    voxels = []
    code = key_morton(make_key(160, 160, 160))
    for home in range(8):
        while True:
            first = demorton_key(code)
            code += 1
            pair = displacing_pair(first, gap=0) if key_owner(first) == home else None
            if pair is not None:
                break
        for key in [first] + pair:
            voxels += [block_voxel(key, x, y, z) for x in range(2, 6) for y in range(2, 6) for z in range(2, 6)]
        code = key_morton(pair[1]) + 1

    # a last block of slice 0, so that slice 7's runs are followed by beats
    # that back-pressure could hold up
    while key_owner(demorton_key(code)) != 0:
        code += 1
    voxels += [block_voxel(demorton_key(code), x, y, z) for x in range(2, 6) for y in range(2, 6) for z in range(2, 6)]
    return [displaced, layer(voxels)]


def reset_layers(seed):
    return [room(seed, size=(14, 12, 8), furniture=2)]


CASES = {
    "workload": lambda: workload_layers(11),
    "strides": lambda: strides_layers(21),
    "drops": drops_layers,
    "index_full": index_full_layers,
    "collide": collide_layers,
    "cache": cache_layers,
    "edges": edges_layers,
    "remote": remote_layers,
    "displace": displace_layers,
    "reset_layer": lambda: reset_layers(31),
}
