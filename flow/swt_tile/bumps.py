import math
import os
import pathlib
import sys

import odb

# BUMP PLAN
# Each rail's bumps sit on a 50 um lattice, the ground lattice shifted half a pitch both ways from the power one. The
# lattice is centred across the die and, upwards, on the south row's middle, so the switched partitions have their
# bumps well inside them. A power bump over a partition of the south row (MX) is VDD_P, every other one VDD. Each
# bump feeds the grid through points on the M9 straps of its net under a 16 um pad, eight along each strap, 2 um apart over the pad's height.
PITCH = 50.0
EDGE = 12.0
PAD = 16.0
POINT_ROWS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def lattice(low, high, anchor):
    first = anchor - math.floor((anchor - low - EDGE) / PITCH) * PITCH
    return [first + index * PITCH for index in range(int(math.floor((high - EDGE - first) / PITCH)) + 1)]


def sites(block):
    die = block.getDieArea()
    south = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "swt_port" and inst.getOrient() == "MX":
            box = inst.getBBox()
            south.append([microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    if len(south) != 3:
        raise SystemExit(f"bumps: expected three partitions in MX, found {len(south)}")
    found = []
    x0, x1 = microns(die.xMin(), block), microns(die.xMax(), block)
    y0, y1 = microns(die.yMin(), block), microns(die.yMax(), block)
    count = int(math.floor((x1 - x0 - 2 * EDGE) / PITCH)) + 1
    xs = lattice(x0, x1, (x0 + x1) / 2 - (count - 1) * PITCH / 2)
    ys = lattice(y0, y1, (south[0][1] + south[0][3]) / 2)
    for x in xs:
        for y in ys:
            switched = any(left <= x <= right and low <= y <= high for left, low, right, high in south)
            found.append((x, y, "VDD_P" if switched else "VDD"))
    for x in xs[:-1]:
        for y in ys[:-1]:
            found.append((x + PITCH / 2, y + PITCH / 2, "VSS"))
    return found


def straps(block, net_name, layer_name):
    boxes = []
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"bumps: no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                boxes.append([microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    return boxes


def points(block):
    by_net = {"VDD": [], "VDD_P": [], "VSS": []}
    m9 = {net: straps(block, net, "M9") for net in by_net}
    for x, y, net in sites(block):
        group = []
        for x0, y0, x1, y1 in m9[net]:
            middle = (x0 + x1) / 2
            if abs(middle - x) > PAD / 2:
                continue
            group += [(middle, y + dy) for dy in POINT_ROWS if y0 <= y + dy <= y1]
        if not group:
            raise SystemExit(f"bumps: the {net} site at ({x:.1f}, {y:.1f}) has no {net} strap under its pad")
        by_net[net].append(group)
    return by_net


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["BUMPS_ODB"])
    block = db.getChip().getBlock()
    out = pathlib.Path(os.environ["BUMPS_OUT"])
    out.mkdir(parents=True, exist_ok=True)
    by_net = points(block)
    lines = []
    for net, groups in by_net.items():
        flat = [point for group in groups for point in group]
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in flat)
        lines.append(f"sources.{net} = [{text}]")
        voltage = 0.0 if net == "VSS" else 0.7
        (out / f"{net}.loc").write_text("".join(f"{x:.3f}, {y:.3f}, 0.5, {voltage}\n" for x, y in flat))
        print(f"{net}: {len(groups)} bumps, {len(flat)} points")
    (out / "sources.toml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
