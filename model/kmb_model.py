#!/usr/bin/env python3
import argparse
import os
import sys

NO_INDEX = 0xFFFF
SLICES = 8
SETS = 256
BRICKS = 128
ROB_DEPTH = 32
GROUPS = 9
ROW_EMPTY = (1 << 128) - 1
MASK64 = (1 << 64) - 1

REASONS = ("tag", "align", "duplicate", "order", "way", "brick", "index")

COUNTERS = (
    "BEATS",
    "NUMBERED",
    "DROP_TAG",
    "DROP_ALIGN",
    "DROP_DUPLICATE",
    "DROP_ORDER",
    "DROP_WAY",
    "DROP_BRICK",
    "DROP_INDEX",
    "BLOCKS_DROPPED",
    "DISPLACEMENTS",
    "LAYERS",
    "ENTRIES",
    "LAYER_VOXELS",
)
COUNTER_BASE = 0x08


# hashes

def rotl8(value, amount):
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def owner(cx, cy, cz):
    u = (cx >> 1) ^ rotl8(cy >> 1, 3) ^ rotl8(cz >> 1, 6)
    low = ((cz & 1) << 2) | ((cy & 1) << 1) | (cx & 1)
    return low ^ (u & 7) ^ ((u >> 3) & 7) ^ ((u >> 6) & 3)


def set0(cx, cy, cz):
    high = (((cx >> 8) & 1) << 7) | (((cy >> 8) & 1) << 6) | (((cz >> 8) & 1) << 5)
    return (cx & 0xFF) ^ rotl8(cy, 3) ^ rotl8(cz, 6) ^ high ^ (cy & 1)


def set1(cx, cy, cz):
    high = (((cz >> 8) & 1) << 2) | (((cy >> 8) & 1) << 1) | ((cx >> 8) & 1)
    return rotl8(cx, 4) ^ rotl8(cy, 7) ^ rotl8(cz, 1) ^ high ^ ((cx & 1) << 7)


# keys and codes

def make_key(cx, cy, cz):
    return (cz << 18) | (cy << 9) | cx


def key_fields(key):
    return key & 0x1FF, (key >> 9) & 0x1FF, (key >> 18) & 0x1FF


def key_owner(key):
    return owner(*key_fields(key))


def key_sets(key):
    fields = key_fields(key)
    return set0(*fields), set1(*fields)


def morton(xs, ys, zs, bits=12):
    code = 0
    for i in range(bits):
        code |= ((xs >> i) & 1) << (3 * i)
        code |= ((ys >> i) & 1) << (3 * i + 1)
        code |= ((zs >> i) & 1) << (3 * i + 2)
    return code


def key_morton(key):
    return morton(*key_fields(key), bits=9)


def shift_of(stride_reg, tag):
    return min((stride_reg >> (2 * tag)) & 3, 2)


def split_voxel(xs, ys, zs):
    key = make_key(xs >> 3, ys >> 3, zs >> 3)
    brick = (((zs >> 2) & 1) << 2) | (((ys >> 2) & 1) << 1) | ((xs >> 2) & 1)
    row = (((zs >> 1) & 1) << 2) | (((ys >> 1) & 1) << 1) | ((xs >> 1) & 1)
    slot = ((zs & 1) << 2) | ((ys & 1) << 1) | (xs & 1)
    return key, brick, row, slot


def join_voxel(key, brick, row, slot):
    cx, cy, cz = key_fields(key)
    coords = []
    for axis, coarse in enumerate((cx, cy, cz)):
        value = coarse << 3
        value |= ((brick >> axis) & 1) << 2
        value |= ((row >> axis) & 1) << 1
        value |= (slot >> axis) & 1
        coords.append(value)
    return tuple(coords)


# beats

def beat_data(x, y, z, tag, high=0):
    return (x & 0xFFF) | ((y & 0xFFF) << 12) | ((z & 0xFFF) << 24) | ((tag & 0xF) << 36) | (high << 40)


def beat_fields(data):
    return data & 0xFFF, (data >> 12) & 0xFFF, (data >> 24) & 0xFFF, (data >> 36) & 0xF


# table entry word

def entry_word(key, mask, base):
    return key | (1 << 27) | (mask << 28) | ((base & 0x7F) << 36)


def entry_valid(word):
    return (word >> 27) & 1


def entry_key(word):
    return word & 0x7FFFFFF


def entry_mask(word):
    return (word >> 28) & 0xFF


def entry_base(word):
    return (word >> 36) & 0x7F


def brick_address(word, brick):
    below = entry_mask(word) & ((1 << brick) - 1)
    return entry_base(word) + bin(below).count("1")


def row_slot(word, slot):
    return (word >> (16 * slot)) & 0xFFFF


class Slice:

    def __init__(self, number, displace=True, sets=key_sets):
        self.number = number
        self.displace = displace
        self.sets = sets
        self.ways = [[0] * SETS, [0] * SETS]
        self.banks = [[ROW_EMPTY] * (2 * BRICKS) for _ in range(4)]
        self.pointer = 0
        self.open_key = None
        self.open_place = None
        self.queue = []
        self.blocks = 0
        self.displacements = 0
        self.blocks_dropped = 0

    def open_block(self, key):
        self.open_key = key
        first, second = self.sets(key)
        word0 = self.ways[0][first]
        word1 = self.ways[1][second]

        # a block never meets its own key, because accepted codes rise strictly
        assert not (entry_valid(word0) and entry_key(word0) == key)
        assert not (entry_valid(word1) and entry_key(word1) == key)

        fresh = entry_word(key, 0, self.pointer)
        if not entry_valid(word0):
            self.ways[0][first] = fresh
            self.open_place = (0, first)
            self.blocks += 1
            return
        if not entry_valid(word1):
            self.ways[1][second] = fresh
            self.open_place = (1, second)
            self.blocks += 1
            return

        # one displacement step
        if not self.displace:
            self.blocks_dropped += 1
            self.open_place = None
            return
        other = self.sets(entry_key(word0))[1]
        if not entry_valid(self.ways[1][other]):
            self.ways[1][other] = word0
            self.ways[0][first] = fresh
            self.open_place = (0, first)
            self.blocks += 1
            self.displacements += 1
            return
        # the way-1 occupant found its way-0 set taken, and no entry is freed
        assert entry_valid(self.ways[0][self.sets(entry_key(word1))[0]])

        self.blocks_dropped += 1
        self.open_place = None

    def insert(self, xs, ys, zs):
        key, brick, row, slot = split_voxel(xs, ys, zs)
        if key != self.open_key:
            self.open_block(key)
        if self.open_place is None:
            return "way"

        way, address = self.open_place
        word = self.ways[way][address]
        mask = entry_mask(word)
        if not (mask >> brick) & 1:
            if self.pointer >= BRICKS:
                return "brick"
            mask |= 1 << brick
            self.pointer += 1
            word = entry_word(key, mask, entry_base(word))
            self.ways[way][address] = word

        place = brick_address(word, brick)
        bank = row & 3
        word_address = (place << 1) | (row >> 2)
        self.queue.append((bank, word_address, slot))
        return "accepted"

    def assemble_rows(self, numbers):
        open_row = None
        value = ROW_EMPTY
        for (bank, address, slot), number in zip(self.queue, numbers):
            if (bank, address) != open_row:
                if open_row is not None:
                    self.banks[open_row[0]][open_row[1]] = value
                open_row = (bank, address)
                value = ROW_EMPTY
            if number is not None:
                value &= ~(0xFFFF << (16 * slot))
                value |= number << (16 * slot)
        if open_row is not None:
            self.banks[open_row[0]][open_row[1]] = value
        self.queue = []

    def find(self, key):
        first, second = self.sets(key)
        for way, address in ((0, first), (1, second)):
            word = self.ways[way][address]
            if entry_valid(word) and entry_key(word) == key:
                return word
        return None

    def read_row(self, word, brick, row):
        if word is None or not (entry_mask(word) >> brick) & 1:
            return ROW_EMPTY
        place = brick_address(word, brick)
        return self.banks[row & 3][(place << 1) | (row >> 2)]

    def voxels(self):
        for address in range(SETS):
            for way in (0, 1):
                word = self.ways[way][address]
                if not entry_valid(word):
                    continue
                key = entry_key(word)
                for brick in range(8):
                    if not (entry_mask(word) >> brick) & 1:
                        continue
                    for row in range(8):
                        value = self.read_row(word, brick, row)
                        for slot in range(8):
                            index = row_slot(value, slot)
                            if index != NO_INDEX:
                                yield word, join_voxel(key, brick, row, slot), index

    def bricks_used(self):
        return min(self.pointer, BRICKS)


class Layer:

    def __init__(self, tag, shift):
        self.tag = tag
        self.shift = shift
        self.beats = []
        self.entries = [[] for _ in range(SLICES)]
        self.walked = [[] for _ in range(SLICES)]
        self.slices = None
        self.numbered = 0

    def signature(self, lane):
        value = 0
        for entry in self.entries[lane]:
            value = (((value << 1) | (value >> 63)) & MASK64) ^ entry
        return value

    def reasons(self):
        counts = {reason: 0 for reason in REASONS}
        for record in self.beats:
            if record["outcome"] in counts:
                counts[record["outcome"]] += 1
        return counts


class KernelMapBuilder:

    def __init__(self, walk=True):
        self.walk = walk
        self.reset()

    def reset(self):
        self.stride = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.layers = []

    def write_stride(self, value):
        self.stride = value & 0xFFFFFFFF

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def run_layer(self, beats):
        if not beats or not beats[-1][1] or any(last for _, last in beats[:-1]):
            raise ValueError("a layer must end at its only vox_last beat")

        tag = beat_fields(beats[0][0])[3]
        shift = shift_of(self.stride, tag)
        layer = Layer(tag, shift)
        slices = [Slice(number) for number in range(SLICES)]
        layer.slices = slices
        reference = None
        align_mask = (1 << shift) - 1

        # intake and insert
        arrivals = []
        for data, last in beats:
            self.count("BEATS")
            x, y, z, beat_tag = beat_fields(data)
            record = {"data": data, "last": last, "coords": (x, y, z), "tag": beat_tag}
            layer.beats.append(record)
            if beat_tag != tag:
                record["outcome"] = "tag"
                continue
            if (x | y | z) & align_mask:
                record["outcome"] = "align"
                continue
            scaled = (x >> shift, y >> shift, z >> shift)
            code = morton(*scaled)
            if reference is not None and code == reference:
                record["outcome"] = "duplicate"
                continue
            if reference is not None and code < reference:
                record["outcome"] = "order"
                continue
            reference = code
            key = split_voxel(*scaled)[0]
            home = key_owner(key)
            record["scaled"] = scaled
            record["slice"] = home
            record["outcome"] = slices[home].insert(*scaled)
            arrivals.append(record)

        # numbering in arrival order
        counter = 0
        numbers = [[] for _ in range(SLICES)]
        for record in arrivals:
            if record["outcome"] != "accepted":
                continue
            if counter == NO_INDEX:
                record["outcome"] = "index"
                numbers[record["slice"]].append(None)
                continue
            record["outcome"] = "numbered"
            record["index"] = counter
            numbers[record["slice"]].append(counter)
            counter += 1
        layer.numbered = counter

        # drain
        for home, part in enumerate(slices):
            part.assemble_rows(numbers[home])

        # walk
        limit = 4095 >> shift
        for home, part in enumerate(slices if self.walk else []):
            for word, coords, index in part.voxels():
                layer.walked[home].append((coords, index))
                for group in range(GROUPS):
                    dz = group // 3 - 1
                    dy = group % 3 - 1
                    entry = index
                    for dx in (1, 0, -1):
                        neighbor = (coords[0] + dx, coords[1] + dy, coords[2] + dz)
                        entry = (entry << 16) | self.lookup(slices, entry_key(word), word, neighbor, limit)
                    layer.entries[home].append(entry)

        # counters
        reasons = layer.reasons()
        for reason in REASONS:
            self.count("DROP_" + reason.upper(), reasons[reason])
        self.count("NUMBERED", counter)
        self.count("BLOCKS_DROPPED", sum(part.blocks_dropped for part in slices))
        self.count("DISPLACEMENTS", sum(part.displacements for part in slices))
        self.count("LAYERS")
        self.count("ENTRIES", sum(len(lane) for lane in layer.entries))
        self.counters["LAYER_VOXELS"] = counter
        self.layers.append(layer)
        return layer

    @staticmethod
    def lookup(slices, own_key, own_word, neighbor, limit):
        if any(value < 0 or value > limit for value in neighbor):
            return NO_INDEX
        key, brick, row, slot = split_voxel(*neighbor)
        if key == own_key:
            part = slices[key_owner(key)]
            value = part.read_row(own_word, brick, row)
        else:
            part = slices[key_owner(key)]
            value = part.read_row(part.find(key), brick, row)
        return row_slot(value, slot)

    def counter_values(self):
        return [self.counters[name] for name in COUNTERS]


# case files

def split_layers(beats):
    layers = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            layers.append(current)
            current = []
    if current:
        raise ValueError("beats after the last vox_last")
    return layers


def run_case(strides, beats):
    builder = KernelMapBuilder()
    layers = split_layers(beats)
    if len(layers) != len(strides):
        raise ValueError("%d layers but %d stride values" % (len(layers), len(strides)))
    for stride, layer in zip(strides, layers):
        builder.write_stride(stride)
        builder.run_layer(layer)
    return builder


def expect_lines(builder):
    lines = []
    for layer in builder.layers:
        for lane in range(SLICES):
            lines.append("%016x" % len(layer.entries[lane]))
            lines.append("%016x" % layer.signature(lane))
    return lines


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, text))
    return values


def load_case(directory):
    meta = read_hex(os.path.join(directory, "meta.hex"))
    raw = read_hex(os.path.join(directory, "beats.hex"))
    strides = read_hex(os.path.join(directory, "stride.hex"))
    if len(meta) != 2 or meta[1] != len(raw) or meta[0] != len(strides):
        raise ValueError("%s: meta.hex disagrees with beats.hex or stride.hex" % directory)
    beats = [(value & MASK64, bool(value >> 64)) for value in raw]
    return strides, beats


def dump_case(directory, output):
    strides, beats = load_case(directory)
    builder = run_case(strides, beats)
    os.makedirs(output, exist_ok=True)
    for lane in range(SLICES):
        with open(os.path.join(output, "lane%d.txt" % lane), "w") as handle:
            for number, layer in enumerate(builder.layers):
                handle.write("layer %d tag %d shift %d: %d entries, signature %016x\n" % (
                    number, layer.tag, layer.shift, len(layer.entries[lane]), layer.signature(lane)))
                for position, entry in enumerate(layer.entries[lane]):
                    coords, index = layer.walked[lane][position // GROUPS]
                    group = position % GROUPS
                    handle.write("%016x  voxel %5d (%4d %4d %4d) dy %+d dz %+d\n" % (
                        entry, index, coords[0], coords[1], coords[2], group % 3 - 1, group // 3 - 1))
    with open(os.path.join(output, "beats.txt"), "w") as handle:
        for number, layer in enumerate(builder.layers):
            for record in layer.beats:
                handle.write("layer %d  %017x  (%4d %4d %4d) tag %2d  %s%s\n" % (
                    number, record["data"] | (int(record["last"]) << 64), *record["coords"], record["tag"],
                    record["outcome"], " %d" % record["index"] if "index" in record else ""))
    with open(os.path.join(output, "counters.txt"), "w") as handle:
        for offset, name in enumerate(COUNTERS):
            handle.write("0x%02x %-15s %d\n" % (COUNTER_BASE + offset, name, builder.counters[name]))
    return builder


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case and list its entries by lane.")
    parser.add_argument("case", help="case folder, for example tests/cases/drops")
    parser.add_argument("--out", help="output folder (default build/model/<case>)")
    args = parser.parse_args()
    name = os.path.basename(os.path.normpath(args.case))
    output = args.out or os.path.join("build", "model", name)
    builder = dump_case(args.case, output)
    for number, layer in enumerate(builder.layers):
        print("layer %d: %d numbered, entries by lane %s" % (
            number, layer.numbered, " ".join(str(len(lane)) for lane in layer.entries)))
    print("written to %s" % output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
