#!/usr/bin/env python3
"""Stand-in for the top's DRC over the partitions' SRAMs.

The SRAMs have no layout (their GDS is empty). At the partition's own level the sign-off's drc takes them as their
LEF pins, so the grid's via pads on their M4 supply pins merge with the pins. At the top the partition is a block
with layout, the SRAMs inside it are not replaced by their pins, and each pad stands alone on M4 (216 x 96 nm),
which the deck's width rules count. This check reads the sign-off run of the top, takes every marker of a rule
that the run failed, and passes only if each lies over an SRAM of a partition instance, found from the top's DEF,
the partition's DEF and the SRAMs' LEF sizes. It fails on any marker elsewhere, on a missing or unparsed input,
and on a run whose drc did not fail on deck rules (nothing to stand in for).

Usage: check_drc_blackbox.py --run RUN_DIR --top-def TOP.def --part-def PART.def --part-master swt_port
       --lef SRAM.lef [--lef ...] [--tolerance UM]
"""
import argparse
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def fail(text):
    print(f"check_drc_blackbox: FAIL: {text}")
    sys.exit(1)


def read_def(path, masters):
    """Components of the given masters, with the DEF's units per micron."""
    units = None
    found = []
    try:
        with open(path) as handle:
            for line in handle:
                if units is None:
                    match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if match:
                        units = int(match.group(1))
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                  match.group(5)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    return units, found


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        # A macro's own section, from its MACRO line to its END line (PROPERTYDEFINITIONS also name MACRO)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no MACRO with a SIZE in the LEFs given")
    return sizes


def place(box, x, y, orient, width, height):
    """A rectangle in a cell's frame, in the parent's frame for a DEF orientation (N, FS, FN, S)."""
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    fail(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-master", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read the run's report.json: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail("the run has no drc check")
    rules = [item["name"][5:] for item in drc.get("items", [])
             if item.get("name", "").startswith("rule/") and item.get("status") != "pass"]
    if not rules:
        fail("the run's drc fails no deck rule, so there is nothing to stand in for")

    part_sizes = read_sizes([args.part_lef])
    if args.part_master not in part_sizes:
        fail(f"no SIZE of {args.part_master} in {args.part_lef}")
    part_width, part_height = part_sizes[args.part_master]
    sram_sizes = read_sizes(args.lef)
    top_units, parts = read_def(args.top_def, {args.part_master})
    part_units, srams = read_def(args.part_def, set(sram_sizes))
    if not parts:
        fail(f"no {args.part_master} instance in {args.top_def}")
    if not srams:
        fail(f"no SRAM instance in {args.part_def}")

    outlines = []
    for name, master, x, y, orient in srams:
        width, height = sram_sizes[master]
        local = place((0, 0, width, height), x / part_units, y / part_units, orient, width, height)
        for part, _, px, py, porient in parts:
            outlines.append((part, name, place(local, px / top_units, py / top_units, porient, part_width,
                                                part_height)))

    counts = {rule: [0, 0] for rule in rules}
    outside = []
    try:
        lines = open(f"{args.run}/drc/violations.txt").read().splitlines()
    except OSError as error:
        fail(f"cannot read the run's drc/violations.txt: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            fail(f"violations.txt line {number} is not 'rule x1 y1 x2 y2': {line!r}")
        if words[0] not in counts:
            continue
        try:
            x1, y1, x2, y2 = (float(word) for word in words[1:])
        except ValueError:
            fail(f"violations.txt line {number} has no coordinates: {line!r}")
        tol = args.tolerance
        inside = any(box[0] - tol <= min(x1, x2) and max(x1, x2) <= box[2] + tol and
                     box[1] - tol <= min(y1, y2) and max(y1, y2) <= box[3] + tol for _, _, box in outlines)
        counts[words[0]][0 if inside else 1] += 1
        if not inside:
            outside.append(line)
    for rule, (inside, out) in counts.items():
        print(f"{rule}: {inside} markers over SRAMs of the partitions, {out} elsewhere")
        if inside + out == 0:
            fail(f"the run fails {rule}, and violations.txt has no marker of it")
    if outside:
        for line in outside[:10]:
            print(f"elsewhere: {line}")
        fail(f"{len(outside)} markers of the failed rules lie outside the partitions' SRAMs")
    print(f"check_drc_blackbox: PASS ({len(outlines)} SRAM outlines in {len(parts)} partition instances)")


if __name__ == "__main__":
    main()
