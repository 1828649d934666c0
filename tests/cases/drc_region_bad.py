"""Clips of the routed GDS with an added M8 strap, for the region DRC"""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

M8 = (80, 0)
CLIP_MARGIN = 6.0
STRAP_WIDTH = 1.6
GOOD_GAP = 1.1
BAD_GAP = 0.5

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
m8 = layout.find_layer(*M8)

# Find the two grid straps that cross the region above and below its centre
straps = [polygon.bbox() for polygon in db.Region(clip.begin_shapes_rec(m8)).merged().each()]
straps = [box.to_dtype(layout.dbu) for box in straps]
straps = [box for box in straps if box.height() > 1.0 and box.left < region.left and box.right > region.right]
below = max((box for box in straps if box.top < region.center().y), key=lambda box: box.top, default=None)
above = min((box for box in straps if box.bottom > region.center().y), key=lambda box: box.bottom, default=None)
if below is None or above is None:
    sys.exit(f"no pair of M8 straps across {region}")
print(f"grid straps at y = {below.bottom:.3f} to {below.top:.3f} and {above.bottom:.3f} to {above.top:.3f} um")
if above.bottom - below.top < 2 * GOOD_GAP + STRAP_WIDTH:
    sys.exit(f"gap of {above.bottom - below.top:.3f} um between the straps is too small for the good strap")


def write(name, strap=None, without=None):
    copy = db.Layout()
    copy.assign(layout)
    top = copy.cell(arguments.top)
    if strap is not None:
        top.shapes(copy.find_layer(*M8)).insert(strap)
        print(f"{name}: M8 strap {strap}")
    if without is not None:
        copy.clear_layer(copy.find_layer(*without))
        print(f"{name}: layer {without[0]}/{without[1]} removed")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    copy.write(str(out / f"{name}.gds"), options)
    print(f"wrote {out / name}.gds")


# Write the reference, a strap at a legal distance, one too close, and a layout without M8
left = region.left + 1.0
right = region.right - 1.0
write("reference")
write("good", db.DBox(left, below.top + GOOD_GAP, right, below.top + GOOD_GAP + STRAP_WIDTH))
write("bad", db.DBox(left, below.top + BAD_GAP, right, below.top + BAD_GAP + STRAP_WIDTH))
write("no_m8", without=M8)
