#!/usr/bin/env python3
import argparse
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")

# The SRAMs have no layout, so at the top the partition's grid via pads on their M4 supply pins stand alone
# instead of merging with the pins, and break these two rules. Any other rule, and these two off those pins, fail.
# One exception is read from the SRAM's own LEF: where it draws an M4 signal pin closer than the deck's M4.S.2
# spacing to the end of an M4 supply pin in the same track (fakeram_256x128: wd_in pins at x 0 to 0.024, supply pins
# from x 0.048), the wire that lands on the signal pin stands within that spacing of the supply pin as the pin
# itself does. An M4.S.2 marker on such a signal pin, or in its gap to the supply pin, is counted apart and passes;
# the same marker on any other signal pin, and any other rule there, fails.
COVERED = ("M4.W.3", "M4.S.2")
PIN_LAYER = "M4"
SPACING_RULE = "M4.S.2"
SPACING = 0.040


def fail(text):
    print(f"check_drc_blackbox: FAIL: {text}")
    sys.exit(1)


def read_def(path, masters):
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


def read_macros(paths):
    sizes = {}
    supplies = {}
    close_pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        # From a MACRO line to its END line, since PROPERTYDEFINITIONS also name MACRO
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            supplies[name] = pin_shapes(path, name, body, True)
            close_pins[name] = close_signal_pins(pin_shapes(path, name, body, False), supplies[name])
    if not sizes:
        fail("no MACRO with a SIZE in the LEFs given")
    return sizes, supplies, close_pins


def close_signal_pins(signals, supplies):
    """Each signal pin that shares a track with a supply pin's end closer than SPACING, with the gap between them:
    the hull of the two facing edges, as a box."""
    boxes = []
    for sx1, sy1, sx2, sy2 in signals:
        for px1, py1, px2, py2 in supplies:
            if not (sy1 < py2 and py1 < sy2):
                continue
            if 0 <= px1 - sx2 < SPACING - 1e-9:
                boxes.append((sx1, sy1, px1, sy2))
            elif 0 <= sx1 - px2 < SPACING - 1e-9:
                boxes.append((px2, sy1, sx2, sy2))
    return boxes


def pin_shapes(path, macro, body, supply):
    shapes = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if bool(re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M)) != supply:
            continue
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "END":
                layer = None
            elif layer == PIN_LAYER:
                if words[0] != "RECT" or len(words) != 5:
                    fail(f"{path}: {macro} pin {pin} on {PIN_LAYER} has a shape that is not read: {line.strip()!r}")
                shapes.append(tuple(float(word) for word in words[1:]))
    return shapes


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
    # A marker must touch the pin itself; this margin covers rounding only
    parser.add_argument("--pin-tolerance", type=float, default=0.005)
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
    others = [rule for rule in rules if rule not in COVERED]
    if others:
        fail(f"the run fails {', '.join(others)}, which the stand-in does not cover (only {' and '.join(COVERED)})")

    part_sizes, _, _ = read_macros([args.part_lef])
    if args.part_master not in part_sizes:
        fail(f"no SIZE of {args.part_master} in {args.part_lef}")
    part_width, part_height = part_sizes[args.part_master]
    sram_sizes, sram_supplies, sram_close = read_macros(args.lef)
    top_units, parts = read_def(args.top_def, {args.part_master})
    part_units, srams = read_def(args.part_def, set(sram_sizes))
    if not parts:
        fail(f"no {args.part_master} instance in {args.top_def}")
    if not srams:
        fail(f"no SRAM instance in {args.part_def}")
    for master in sorted({master for _, master, _, _, _ in srams}):
        if not sram_supplies.get(master):
            fail(f"no {PIN_LAYER} shape of a POWER or GROUND pin of {master} in the LEFs given")

    def to_top(box, sram, part):
        _, master, x, y, orient = sram
        width, height = sram_sizes[master]
        local = place(box, x / part_units, y / part_units, orient, width, height)
        _, _, px, py, porient = part
        return place(local, px / top_units, py / top_units, porient, part_width, part_height)

    srams_in_top = []
    for sram in srams:
        width, height = sram_sizes[sram[1]]
        for part in parts:
            srams_in_top.append((to_top((0, 0, width, height), sram, part),
                                 [to_top(shape, sram, part) for shape in sram_supplies[sram[1]]],
                                 [to_top(shape, sram, part) for shape in sram_close[sram[1]]]))
    pin_count = sum(len(pins) for _, pins, _ in srams_in_top)

    def inside(marker, box, tol=args.tolerance):
        return (box[0] - tol <= marker[0] and marker[2] <= box[2] + tol and
                box[1] - tol <= marker[1] and marker[3] <= box[3] + tol)

    def touches(marker, box, tol=args.pin_tolerance):
        return (box[0] - tol <= marker[2] and marker[0] <= box[2] + tol and
                box[1] - tol <= marker[3] and marker[1] <= box[3] + tol)

    counts = {rule: [0, 0, 0, 0] for rule in rules}
    off_pin = []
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
        marker = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        hosts = [(pins, close) for outline, pins, close in srams_in_top if inside(marker, outline)]
        if not hosts:
            counts[words[0]][2] += 1
            outside.append(line)
        elif any(touches(marker, pin) for pins, _ in hosts for pin in pins):
            counts[words[0]][0] += 1
        elif words[0] == SPACING_RULE and any(inside(marker, gap, args.pin_tolerance)
                                              for _, close in hosts for gap in close):
            counts[words[0]][3] += 1
        else:
            counts[words[0]][1] += 1
            off_pin.append(line)
    for rule, (on, off, out, close) in counts.items():
        print(f"{rule}: {on} markers on the SRAMs' {PIN_LAYER} supply pins, {off} over SRAMs off those pins, "
              f"{out} outside the SRAMs" + (f", {close} on signal pins that the SRAM's LEF draws closer than "
                                            f"{SPACING * 1000:.0f} nm to a supply pin" if rule == SPACING_RULE else ""))
        if on + off + out + close == 0:
            fail(f"the run fails {rule}, and violations.txt has no marker of it")
    for line in (off_pin + outside)[:10]:
        print(f"not on a supply pin: {line}")
    if off_pin:
        print(f"check_drc_blackbox: FAIL: {len(off_pin)} markers of the failed rules lie over the partitions' SRAMs "
              f"off their {PIN_LAYER} supply pins")
    if outside:
        print(f"check_drc_blackbox: FAIL: {len(outside)} markers of the failed rules lie outside the partitions' SRAMs")
    if off_pin or outside:
        sys.exit(1)
    print(f"check_drc_blackbox: PASS ({pin_count} {PIN_LAYER} supply pin shapes of {len(srams_in_top)} SRAMs "
          f"in {len(parts)} partition instances)")


if __name__ == "__main__":
    main()
