#!/usr/bin/env python3
# Gives the via cells of a block's GDS the block's prefix, in place. The router and the grid generator name their
# vias by shape only (VIA45_1_2_58_58), so a block and its parent can define one name with different enclosures,
# and the parent's GDS merge then lays the block's larger pads over every via of that name in the parent.
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("prefix")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = args.prefix + cell.name
        renamed += 1
left = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if left:
    print(f"uniquify_gds: FAIL, via cells without the prefix: {left[:5]}")
    sys.exit(1)
layout.write(args.gds)
print(f"uniquify_gds: {renamed} via cells of {layout.top_cell().name} renamed with prefix {args.prefix}")
