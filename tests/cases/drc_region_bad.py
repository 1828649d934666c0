"""Clips of the routed GDS with added M9 shapes, for the region DRC"""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

M8 = (80, 0)
M9 = (90, 0)
CLIP_MARGIN = 6.0
GOOD_GAP = 1.1
BAD_GAP = 0.5

# M9.W.1 asks for 40 nm, and sign-off judges it
NARROW_WIDTH = 0.03

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="routed GDS")
parser.add_argument("--top", default="sge")
parser.add_argument("--regions", required=True, help="region list whose first region takes the strap")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

region = db.DBox(*json.loads(Path(arguments.regions).read_text())[0]["box"])
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# Clip the routed layout beyond the margin that the check adds
layout = db.Layout()
layout.read(arguments.gds)
clip_index = layout.clip(layout.cell(arguments.top).cell_index(), region.enlarged(CLIP_MARGIN, CLIP_MARGIN))
layout.prune_cell(layout.cell(arguments.top).cell_index(), -1)
clip = layout.cell(clip_index)
clip.name = arguments.top
m9 = layout.find_layer(*M9)

# Find the two grid straps that cross the region left and right of its centre
# Use the M9 pair under a bump column, because the grid's M8 straps lie
# 1.1 um apart and M8.S.8 leaves no room for a strap between them.
straps = [polygon.bbox() for polygon in db.Region(clip.begin_shapes_rec(m9)).merged().each()]
straps = [box.to_dtype(layout.dbu) for box in straps]
straps = [box for box in straps if box.width() > 1.0 and box.bottom < region.bottom and box.top > region.top]
left = max((box for box in straps if box.right < region.center().x), key=lambda box: box.right, default=None)
right = min((box for box in straps if box.left > region.center().x), key=lambda box: box.left, default=None)
if left is None or right is None:
    sys.exit(f"no pair of M9 straps across {region}")
print(f"grid straps at x = {left.left:.3f} to {left.right:.3f} and {right.left:.3f} to {right.right:.3f} um")
width = left.width()
if right.left - left.right < 2 * GOOD_GAP + width:
    sys.exit(f"gap of {right.left - left.right:.3f} um between the straps is too small for the good strap")
if left.right + GOOD_GAP + width > region.right:
    sys.exit(f"a strap of {width:.3f} um beside x = {left.right:.3f} um does not fit in {region}")


def write(name, strap=None, without=None):
    copy = db.Layout()
    copy.assign(layout)
    top = copy.cell(arguments.top)
    if strap is not None:
        top.shapes(copy.find_layer(*M9)).insert(strap)
        print(f"{name}: M9 shape {strap}")
    if without is not None:
        copy.clear_layer(copy.find_layer(*without))
        print(f"{name}: layer {without[0]}/{without[1]} removed")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    copy.write(str(out / f"{name}.gds"), options)
    print(f"wrote {out / name}.gds")


# Write the reference, a strap as wide as the grid's at a legal distance, one too close, and a layout without M8
strap_bottom = region.bottom + 1.0
strap_top = region.top - 1.0
write("reference")
write("good", db.DBox(left.right + GOOD_GAP, strap_bottom, left.right + GOOD_GAP + width, strap_top))
write("bad", db.DBox(left.right + BAD_GAP, strap_bottom, left.right + BAD_GAP + width, strap_top))
write("no_m8", without=M8)

# Write a wire below the minimum width midway between the grid straps
middle = round((left.right + right.left) / 2, 3)
write("narrow", db.DBox(middle - NARROW_WIDTH / 2, strap_bottom, middle + NARROW_WIDTH / 2, strap_top))
