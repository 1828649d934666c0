"""Utilization over the L-shaped core"""

import argparse
import os
import pathlib
import sys

import odb
import yaml

ROOT = pathlib.Path(__file__).resolve().parents[1]
FILL = ("FILLER", "DECAP")


# Read the database, or a DEF with the kit's LEF views
def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        if not arguments.odb.exists():
            sys.exit(f"FAIL  database: {arguments.odb} does not exist")
        print(f"reading {arguments.odb}", flush=True)
        odb.read_db(database, str(arguments.odb))
    else:
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        odb.read_lef(database, str(lef / "asap7_tech_1x_201209.lef"))
        for flavour in ("L", "R", "SL"):
            odb.read_lef(database, str(lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        for macro in ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"):
            odb.read_lef(database, str(lef / f"{macro}.lef"))
        print(f"reading {arguments.def_file}", flush=True)
        odb.read_def(database.getTech(), str(arguments.def_file))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("FAIL  database: no block read")
    return chip.getBlock()


def union_area(boxes):
    """The area covered by a list of (x0, y0, x1, y1) boxes, overlaps counted once."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=pathlib.Path)
    source.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "floorplan.yaml")
    arguments = parser.parse_args()

    settings = yaml.safe_load(arguments.settings.read_text())
    block = load(arguments)
    scale = block.getDbUnitsPerMicron()
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        failures += 0 if passed else 1

    def um2(value):
        return value / scale ** 2

    # Find the notch from its placement blockage in the die's upper-right corner
    die = block.getDieArea()
    core = block.getCoreArea()
    notch = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() == die.xMax() and box.yMax() == die.yMax():
            notch = box
    if notch is None or core.dx() == 0:
        item("outline", False, "no notch blockage in the die's upper-right corner, or no rows")
        print(f"check_utilization: {failures} failed")
        sys.exit(1)

    # Cut the notch, with the core margin around it, from the core
    margin = core.xMin() - die.xMin()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    cut = (notch.xMin() - margin, notch.yMin() - margin, core.xMax(), core.yMax())
    core_l = union_area([core_box]) - union_area([clip(cut, core_box)])
    print(f"L core {um2(core_l):.1f} um2: core {core.dx() / scale:.3f} x {core.dy() / scale:.3f} um "
          f"less {(cut[2] - cut[0]) / scale:.3f} x {(cut[3] - cut[1]) / scale:.3f} um at the notch", flush=True)

    # Sort the instances
    # Taps (and endcaps, which this platform does not place) count as cells.
    # Fill and decap only take up what the cells leave.
    cells = taps = fill = 0
    cell_area = fill_area = macro_area = 0
    halos = []
    unplaced = []
    halo_setting = round(settings["macros"]["halo_um"] * scale)
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if master.isBlock():
            macro_area += area
            box = inst.getBBox()
            halo = inst.getHalo()
            sides = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (halo_setting,) * 4
            halos.append((box.xMin() - sides[0], box.yMin() - sides[1], box.xMax() + sides[2], box.yMax() + sides[3]))
        elif master.getName().startswith(FILL) or master.getType() == "CORE_SPACER":
            fill += 1
            fill_area += area
        else:
            cells += 1
            cell_area += area
            if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
                taps += 1
    print(f"standard cells {um2(cell_area):.1f} um2 in {cells} cells, {taps} of them taps; "
          f"fill and decap {um2(fill_area):.1f} um2 in {fill} cells, not counted", flush=True)
    print(f"macros {um2(macro_area):.1f} um2 in {len(halos)}", flush=True)
    item("placement", not unplaced, f"{len(unplaced)} instances not placed {unplaced[:3]}")

    # Free core: the L less the macros and their halos
    inside = [clip(box, core_box) for box in halos]
    blocked = union_area(inside) - union_area([clip(box, cut) for box in inside])
    free = core_l - blocked
    print(f"macros and halos cover {um2(blocked):.1f} um2 of the L core, {um2(free):.1f} um2 is free", flush=True)
    print(f"standard-cell density of the free core: {100 * cell_area / free:.1f}%", flush=True)

    # Hold cells and macros over the L core to the outline's target
    outline = settings["outline"]
    target = outline["utilization"]
    tolerance = outline["utilization_tolerance"]
    utilization = (cell_area + macro_area) / core_l
    item("utilization", abs(utilization - target) <= tolerance,
         f"{100 * utilization:.1f}% of the L core ({um2(cell_area + macro_area):.0f} of {um2(core_l):.0f} um2), "
         f"target {100 * target:.0f}% +/- {100 * tolerance:.0f}")

    print(f"check_utilization: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
