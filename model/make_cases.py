#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kmb_model import COUNTERS, expect_lines, run_case  # noqa: E402
from scenes import CASES  # noqa: E402


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(name, directory):
    layers = CASES[name]()
    strides = [stride for stride, _ in layers]
    beats = [beat for _, part in layers for beat in part]
    builder = run_case(strides, beats)

    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "meta.hex"), ["%08x" % len(layers), "%08x" % len(beats)])
    write_lines(os.path.join(directory, "beats.hex"), ["%017x" % (data | (int(last) << 64)) for data, last in beats])
    write_lines(os.path.join(directory, "stride.hex"), ["%08x" % stride for stride in strides])
    write_lines(os.path.join(directory, "expect.hex"), expect_lines(builder))
    write_lines(os.path.join(directory, "counters.hex"), ["%08x" % value for value in builder.counter_values()])
    return builder


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--root", default="tests/cases", help="folder that receives one folder per case")
    args = parser.parse_args()

    for name in args.cases:
        if name not in CASES:
            parser.error("unknown case %s" % name)
    for name in args.cases or sorted(CASES):
        builder = write_case(name, os.path.join(args.root, name))
        counters = builder.counters
        summary = " ".join("%s=%d" % (key.lower(), counters[key]) for key in COUNTERS if counters[key])
        print("%-12s layers=%d %s" % (name, len(builder.layers), summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
