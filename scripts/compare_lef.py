#!/usr/bin/env python3
"""Compares the abstract of a level with that of the level it replaces."""
import argparse
import re
import sys


def read(path):
    try:
        with open(path) as file:
            lines = [line.rstrip() for line in file]
    except OSError as error:
        sys.exit(f"compare_lef: cannot read {path}: {error}")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one")
    return macros[0], lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference_name, reference = read(args.reference)
    new_name, new = read(args.new)
    rename = re.compile(r"\b%s\b" % re.escape(new_name))
    new = [rename.sub(reference_name, line) for line in new]

    # The antenna figures of a pin follow the wires inside the block, so they are listed, not held.
    def split(lines):
        shape, antenna, pin = [], [], None
        for line in lines:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            if words and words[0].startswith("ANTENNA"):
                antenna.append((pin, line.strip()))
            else:
                shape.append(line)
        return shape, antenna

    reference_shape, reference_antenna = split(reference)
    new_shape, new_antenna = split(new)
    shape_diff = [(number + 1, a, b) for number, (a, b) in enumerate(zip(reference_shape, new_shape)) if a != b]
    if len(reference_shape) != len(new_shape):
        shape_diff.append((min(len(reference_shape), len(new_shape)) + 1, f"{len(reference_shape)} lines", f"{len(new_shape)} lines"))
    antenna_pins = sorted({pin for pin, line in set(reference_antenna) ^ set(new_antenna)})

    with open(args.out, "w") as report:
        report.write(f"abstract {args.new} ({new_name}) against {args.reference} ({reference_name})\n")
        report.write(f"macro name: {new_name} against {reference_name}\n")
        report.write(f"size, pins, shapes and obstructions: {len(shape_diff)} lines differ\n")
        for number, a, b in shape_diff[:20]:
            report.write(f"  line {number}: {a.strip()} | {b.strip()}\n")
        report.write(f"antenna figures: {len(antenna_pins)} pins differ\n")
        for pin in antenna_pins:
            report.write(f"  {pin}\n")
    print(f"compare_lef: {len(shape_diff)} lines of size, pins, shapes and obstructions differ, "
          f"antenna figures of {len(antenna_pins)} pins differ; report in {args.out}")
    return 1 if shape_diff else 0


if __name__ == "__main__":
    sys.exit(main())
