#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kmb_model import (  # noqa: E402
    GROUPS,
    SLICES,
    KernelMapBuilder,
    Slice,
    key_fields,
    key_morton,
    key_owner,
    key_sets,
    load_case,
    make_key,
    split_layers,
    split_voxel,
)
from scenes import CASES, room  # noqa: E402

ALL_HIT_RATE = 1000.0 * SLICES / GROUPS


def layer_load(layer):
    voxels = [0] * SLICES
    for record in layer.beats:
        if record["outcome"] == "numbered":
            voxels[record["slice"]] += 1
    bricks = [part.bricks_used() for part in layer.slices]
    blocks = sum(part.blocks + part.blocks_dropped for part in layer.slices)
    dropped = sum(part.blocks_dropped for part in layer.slices)
    return voxels, bricks, blocks, dropped


def layer_rate(voxels):
    busiest = max(voxels)
    return 1000.0 * sum(voxels) / (GROUPS * busiest) if busiest else 0.0


def bench_scenes(root):
    print("Testbench scenes (%s)" % root)
    print()
    header = "%-12s %5s %7s %7s %7s %6s  %-41s %-33s %6s %7s"
    print(header % ("case", "layer", "voxels", "blocks", "dropped", "rate", "voxels per slice", "bricks per slice",
                    "max/avg", "kvox/kc"))
    total_blocks = total_dropped = 0
    for name in sorted(CASES):
        directory = os.path.join(root, name)
        strides, beats = load_case(directory)
        builder = KernelMapBuilder(walk=False)
        for number, (stride, part) in enumerate(zip(strides, split_layers(beats))):
            builder.write_stride(stride)
            layer = builder.run_layer(part)
            voxels, bricks, blocks, dropped = layer_load(layer)
            total_blocks += blocks
            total_dropped += dropped
            mean = sum(voxels) / SLICES
            ratio = max(voxels) / mean if mean else 0.0
            print("%-12s %5d %7d %7d %7d %5.1f%%  %-41s %-33s %6.2f %7.1f" % (
                name, number, sum(voxels), blocks, dropped, 100.0 * dropped / blocks if blocks else 0.0,
                " ".join("%4d" % value for value in voxels), " ".join("%3d" % value for value in bricks),
                ratio, layer_rate(voxels)))
    print()
    print("dropped coarse blocks: %d of %d (%.2f%%)" % (
        total_dropped, total_blocks, 100.0 * total_dropped / total_blocks if total_blocks else 0.0))
    print("all-hit throughput while all eight slices walk: %.1f voxels per kilocycle" % ALL_HIT_RATE)
    print("kvox/kc is the whole layer's rate when every lookup hits, set by its busiest slice")


# sparse scenes of single-brick blocks

def sparse_keys(rng, per_slice):
    counts = [0] * SLICES
    keys = set()
    while min(counts) < per_slice:
        key = make_key(rng.randrange(512), rng.randrange(512), rng.randrange(512))
        home = key_owner(key)
        if key in keys or counts[home] >= per_slice:
            continue
        keys.add(key)
        counts[home] += 1
    return sorted(keys, key=key_morton)


def independent_sets(key):
    draw = random.Random(key)
    return draw.randrange(256), draw.randrange(256)


def dropped_blocks(keys, displace, sets=key_sets):
    slices = [Slice(number, displace, sets) for number in range(SLICES)]
    for key in keys:
        cx, cy, cz = key_fields(key)
        slices[key_owner(key)].insert(cx * 8, cy * 8, cz * 8)
    return sum(part.blocks_dropped for part in slices)


def sparse_study(trials, seed):
    print("Dropped coarse blocks on sparse scenes (%d layers each, uniform random keys)" % trials)
    print()
    print("%-15s %-18s %-18s %-18s %-18s" % ("blocks a slice", "first free way", "displacement",
                                                "independent, first", "independent, displ."))
    for per_slice in (128, 64):
        rng = random.Random(seed + per_slice)
        totals = [0, 0, 0, 0]
        for _ in range(trials):
            keys = sparse_keys(rng, per_slice)
            totals[0] += dropped_blocks(keys, False)
            totals[1] += dropped_blocks(keys, True)
            totals[2] += dropped_blocks(keys, False, independent_sets)
            totals[3] += dropped_blocks(keys, True, independent_sets)
        blocks = trials * per_slice * SLICES
        print("%-15d" % per_slice + "".join(" %6.2f (%5.2f%%)   " % (total / trials, 100.0 * total / blocks)
                                            for total in totals))
    print()
    print("figures are dropped blocks a layer of eight slices; 'independent' draws both sets at random for every key")
    print()


# room scenes

def uniform_owner(key):
    return ((key * 0x9E3779B1) & 0xFFFFFFFF) >> 29


def room_study(rooms, seed):
    print("Slice load on room scenes (%d rooms of 64 x 48 x 40 voxels at stride 1)" % rooms)
    print()
    print("%-5s %6s %7s %-41s %6s %8s %6s %6s %7s %8s" % (
        "room", "voxels", "blocks", "voxels per slice", "max/avg", "bricks", "max", "fill", "kvox/kc", "uniform"))
    ratios = []
    uniform_ratios = []
    for number in range(rooms):
        stride, beats = room(seed + number, size=(64, 48, 40), furniture=6)
        builder = KernelMapBuilder(walk=False)
        builder.write_stride(stride)
        layer = builder.run_layer(beats)
        voxels, bricks, blocks, dropped = layer_load(layer)
        mean = sum(voxels) / SLICES
        ratios.append(max(voxels) / mean)

        spread = [0] * SLICES
        for record in layer.beats:
            if record["outcome"] == "numbered":
                spread[uniform_owner(split_voxel(*record["scaled"])[0])] += 1
        uniform_ratios.append(max(spread) / mean)

        print("%-5d %6d %7d %-41s %6.2f %8d %6d %5.0f%% %7.1f %8.2f" % (
            number, sum(voxels), blocks, " ".join("%4d" % value for value in voxels), ratios[-1], sum(bricks),
            max(bricks), 100.0 * sum(bricks) / (128 * SLICES), layer_rate(voxels), uniform_ratios[-1]))
    print()
    print("busiest slice against the mean: %.2f on average, %.2f at worst (multiplicative hash of the whole key: %.2f, %.2f)" % (
        sum(ratios) / rooms, max(ratios), sum(uniform_ratios) / rooms, max(uniform_ratios)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Table load, drops and expected throughput of the reference model.")
    parser.add_argument("--cases", default="tests/cases", help="folder of generated cases")
    parser.add_argument("--study", action="store_true", help="also run the sparse-scene and room-scene studies")
    parser.add_argument("--trials", type=int, default=200, help="layers per sparse-scene size")
    parser.add_argument("--rooms", type=int, default=12, help="room scenes")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bench_scenes(args.cases)
    if args.study:
        print()
        sparse_study(args.trials, args.seed)
        room_study(args.rooms, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
