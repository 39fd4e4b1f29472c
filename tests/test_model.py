import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kmb_model as km  # noqa: E402
import scenes  # noqa: E402


def beats_of(voxels, tag=0):
    beats = [(km.beat_data(x, y, z, voxel_tag if voxel_tag is not None else tag), False)
             for x, y, z, voxel_tag in voxels]
    beats[-1] = (beats[-1][0], True)
    return beats


def plain(voxels, tag=0):
    return beats_of([(x, y, z, None) for x, y, z in voxels], tag)


def outcomes(layer):
    return [record["outcome"] for record in layer.beats]


# hashes worked out by hand

@pytest.mark.parametrize("coarse, slice_number, first, second", [
    ((1, 0, 0), 1, 1, 144),
    ((2, 3, 4), 0, 26, 169),
    ((384, 256, 511), 0, 159, 240),
])
def test_hashes(coarse, slice_number, first, second):
    assert km.owner(*coarse) == slice_number
    assert km.set0(*coarse) == first
    assert km.set1(*coarse) == second


def test_neighbor_blocks_change_slice():
    for value in range(0, 512, 2):
        for other in (0, 77, 300, 511):
            assert km.owner(value, other, other) != km.owner(value + 1, other, other)
            assert km.owner(other, value, other) != km.owner(other, value + 1, other)
            assert km.owner(other, other, value) != km.owner(other, other, value + 1)


def test_morton_and_fields():
    assert km.morton(1, 0, 0) == 1
    assert km.morton(0, 1, 0) == 2
    assert km.morton(0, 0, 1) == 4
    assert km.morton(2, 0, 0) == 8
    assert km.morton(4095, 4095, 4095) == (1 << 36) - 1
    key, brick, row, slot = km.split_voxel(13, 6, 9)
    assert key == km.make_key(1, 0, 1)
    assert (brick, row, slot) == (0b011, 0b010, 0b101)
    assert km.join_voxel(key, brick, row, slot) == (13, 6, 9)


# displacement and way drop on a slice's own tables

def class_keys(anchor, count):
    return sorted((anchor ^ element for element in scenes.hash_kernel()), key=km.key_morton)[:count]


def test_displacement_from_way0():
    shared, newcomer, dropped = class_keys(km.make_key(100, 60, 30), 3)
    first_set, second_set = km.key_sets(shared)
    part = km.Slice(0)
    occupant = km.make_key(3, 0, 0)
    occupant_sets = km.key_sets(occupant)
    assert occupant_sets[1] != second_set
    part.ways[0][first_set] = km.entry_word(occupant, 0b1, 5)
    part.ways[1][second_set] = km.entry_word(shared, 0b10, 6)

    part.open_block(newcomer)
    assert part.displacements == 1
    assert part.open_place == (0, first_set)
    assert part.ways[1][occupant_sets[1]] == km.entry_word(occupant, 0b1, 5)
    assert km.entry_key(part.ways[0][first_set]) == newcomer

    part.open_block(dropped)
    assert part.open_place is None
    assert part.blocks_dropped == 1


def test_way1_occupant_never_moves():
    newcomer, blocked = class_keys(km.make_key(9, 9, 9), 2)
    first_set, second_set = km.key_sets(newcomer)
    movable = next(key for key in range(1 << 20)
                   if km.key_sets(key)[1] == second_set and km.key_sets(key)[0] != first_set)
    part = km.Slice(0)
    part.ways[0][first_set] = km.entry_word(blocked, 1, 0)
    part.ways[1][second_set] = km.entry_word(movable, 1, 2)

    # a way-1 occupant with a free way-0 entry can't arise in a layer
    with pytest.raises(AssertionError):
        part.open_block(newcomer)


def test_displacement_in_a_layer():
    stride, beats = scenes.collide_layers()[0]
    builder = km.KernelMapBuilder(walk=False)
    builder.write_stride(stride)
    builder.run_layer(beats)
    assert builder.counters["DISPLACEMENTS"] == 1
    assert builder.counters["BLOCKS_DROPPED"] == 1
    assert builder.counters["DROP_WAY"] == 4


def run_layers(layers, walk=True):
    builder = km.KernelMapBuilder(walk=walk)
    for stride, beats in layers:
        builder.write_stride(stride)
        builder.run_layer(beats)
    return builder


def neighbor_blocks(layer):
    # (walking slice, neighbor's owner, neighbor's key) for every lookup of
    # a present voxel in another block
    present = {record["scaled"] for record in layer.beats if record["outcome"] == "numbered"}
    for home, walked in enumerate(layer.walked):
        for coords, _ in walked:
            own = km.split_voxel(*coords)[0]
            for dz in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        neighbor = (coords[0] + dx, coords[1] + dy, coords[2] + dz)
                        key = km.split_voxel(*neighbor)[0]
                        if key != own and neighbor in present:
                            yield home, km.key_owner(key), key


class RecordingSlice(km.Slice):

    def __init__(self, number, **options):
        super().__init__(number, **options)
        self.moved = []

    def open_block(self, key):
        occupant = self.ways[0][km.key_sets(key)[0]]
        before = self.displacements
        super().open_block(key)
        if self.displacements != before:
            self.moved.append(km.entry_key(occupant))


def test_displacement_in_every_slice(monkeypatch):
    monkeypatch.setattr(km, "Slice", RecordingSlice)
    builder = run_layers(scenes.displace_layers())
    layer = builder.layers[0]
    assert builder.counters["DISPLACEMENTS"] == 16
    assert builder.counters["BLOCKS_DROPPED"] == 0
    assert all(len(part.moved) == 1 for part in layer.slices + builder.layers[1].slices)

    # each displaced block is looked up from its own slice and from another
    readers = {part.moved[0]: set() for part in layer.slices}
    for home, _, key in neighbor_blocks(layer):
        if key in readers:
            readers[key].add(home)
    for part in layer.slices:
        assert part.number in readers[part.moved[0]]
        assert readers[part.moved[0]] - {part.number}


def test_displace_second_layer_hits():
    layer = run_layers(scenes.displace_layers()).layers[1]
    assert not list(neighbor_blocks(layer))
    assert [len(lane) for lane in layer.entries] == [9 * 256] + [9 * 192] * 7
    owners = [record["slice"] for record in layer.beats]
    assert owners == sorted(owners[:-64]) + [0] * 64


def test_remote_traffic():
    layer = run_layers(scenes.remote_layers()).layers[0]
    pairs = set()
    remote = 0
    for home, owner, _ in neighbor_blocks(layer):
        pairs.add((home, owner))
        remote += 1
    assert pairs == {(home, owner) for home in range(8) for owner in range(8) if home != owner}
    assert remote == 7 * 512


# intake drops

def test_intake_drops():
    builder = km.KernelMapBuilder()
    builder.write_stride(scenes.stride_code(1, 1))
    layer = builder.run_layer(beats_of([
        (0, 0, 0, None), (8, 0, 0, None), (0, 0, 0, None), (1, 0, 0, None),
        (8, 0, 0, None), (2, 0, 0, 1), (9, 0, 0, None),
    ]))
    assert outcomes(layer) == ["numbered", "numbered", "order", "order", "duplicate", "tag", "numbered"]

    builder.write_stride(scenes.stride_code(3, 1))
    layer = builder.run_layer(plain([(3, 0, 0), (2, 0, 0), (2, 1, 0), (2, 2, 1), (4, 0, 0)], tag=3))
    assert outcomes(layer) == ["align", "numbered", "align", "align", "numbered"]
    assert layer.shift == 1
    counters = builder.counters
    assert (counters["DROP_TAG"], counters["DROP_ALIGN"], counters["DROP_DUPLICATE"], counters["DROP_ORDER"]) == (1, 3, 1, 2)
    assert counters["LAYERS"] == 2
    assert counters["LAYER_VOXELS"] == 2


def test_all_dropped_layer():
    builder = km.KernelMapBuilder()
    builder.write_stride(scenes.stride_code(0, 2))
    layer = builder.run_layer(plain([(1, 0, 0), (2, 0, 0), (3, 0, 0)]))
    assert outcomes(layer) == ["align"] * 3
    assert builder.counters["LAYERS"] == 1
    assert all(not lane for lane in layer.entries)


def test_brick_drop():
    full = 5
    keys = []
    group = 3000
    while len(keys) < 17:
        key = scenes.owned_in_group(group, full)
        if all(km.key_sets(key)[0] != km.key_sets(other)[0] for other in keys):
            keys.append(key)
        group += 1
    voxels = [scenes.interior_voxel(key, brick) for key in keys[:16] for brick in range(8)]
    voxels += [scenes.interior_voxel(keys[16], 0), scenes.interior_voxel(keys[16], 0, 1)]
    builder = km.KernelMapBuilder(walk=False)
    layer = builder.run_layer(scenes.layer(voxels)[1])
    assert outcomes(layer) == ["numbered"] * 128 + ["brick", "brick"]
    assert layer.slices[full].pointer == km.BRICKS
    assert builder.counters["DROP_BRICK"] == 2


def test_index_drop():
    builder = km.KernelMapBuilder(walk=False)
    layer = builder.run_layer(scenes.index_full_layers()[0][1])
    assert builder.counters["NUMBERED"] == 0xFFFF
    assert builder.counters["DROP_INDEX"] == 1
    assert builder.counters["DROP_BRICK"] == 0
    assert layer.beats[-1]["outcome"] == "index"
    assert all(part.pointer == km.BRICKS for part in layer.slices)


# a tiny layer worked out by hand

def test_tiny_layer_entries():
    builder = km.KernelMapBuilder()
    layer = builder.run_layer(plain([(1, 1, 1), (2, 1, 1), (1, 2, 1), (2, 2, 2), (7, 1, 1), (8, 1, 1)]))
    assert [record["index"] for record in layer.beats] == [0, 1, 2, 3, 4, 5]
    assert [len(lane) for lane in layer.entries] == [45, 9, 0, 0, 0, 0, 0, 0]

    lane = layer.entries[0]
    assert lane[9 * 1 + 4] == 0x0001FFFF00010000
    assert lane[9 * 1 + 8] == 0x0001FFFF0003FFFF
    assert lane[9 * 0 + 5] == 0x0000FFFF0002FFFF
    assert lane[9 * 4 + 4] == 0x000400050004FFFF
    assert layer.entries[1][4] == 0x0005FFFF00050004
    assert layer.entries[1][0] == 0x0005FFFFFFFFFFFF

    signature = 0
    for entry in layer.entries[1]:
        signature = (((signature << 1) | (signature >> 63)) & km.MASK64) ^ entry
    assert layer.signature(1) == signature


def test_walk_order():
    part = km.Slice(0)
    keys = [km.make_key(1, 2, 3), km.make_key(4, 5, 6), km.make_key(7, 8, 9)]
    part.ways[0][3] = km.entry_word(keys[0], 0b1, 0)
    part.ways[1][5] = km.entry_word(keys[1], 0b10, 1)
    part.ways[0][5] = km.entry_word(keys[2], 0b1001, 2)
    for address, bank, slot, index in ((0, 0, 0, 10), (2, 2, 7, 11), (3, 1, 3, 12), (4, 3, 1, 13), (6, 0, 2, 14)):
        part.banks[bank][address] &= ~(0xFFFF << (16 * slot))
        part.banks[bank][address] |= index << (16 * slot)
    walked = [index for _, _, index in part.voxels()]
    assert walked == [10, 13, 14, 11, 12]


def test_range_edges():
    builder = km.KernelMapBuilder()
    builder.write_stride(scenes.stride_code(0, 2))
    layer = builder.run_layer(plain([(0, 0, 0), (4092, 0, 0)]))
    entries = {entry >> 48: entry for lane in layer.entries for entry in lane[4::9]}
    assert entries[0] == 0x0000FFFF0000FFFF
    assert entries[1] == 0x0001FFFF0001FFFF


# generated case files

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--root", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    for name in scenes.CASES:
        comparison = filecmp.dircmp(os.path.join(committed, name), os.path.join(tmp_path, name))
        assert not comparison.diff_files and not comparison.left_only and not comparison.right_only, name
        for file_name in comparison.common_files:
            assert filecmp.cmp(os.path.join(committed, name, file_name), os.path.join(tmp_path, name, file_name),
                               shallow=False), (name, file_name)
