"""SLVT share of the standard cells"""

import argparse
import os
import pathlib
import re
import sys

import odb

# The specification's limit, section Clocks and timing: SLVT cells make up at
# most a quarter of the cells
LIMIT = 0.25
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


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
        print(f"reading {arguments.def_file}", flush=True)
        odb.read_def(database.getTech(), str(arguments.def_file))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("FAIL  database: no block read")
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=pathlib.Path)
    source.add_argument("--def", dest="def_file", type=pathlib.Path)
    arguments = parser.parse_args()
    block = load(arguments)
    scale = block.getDbUnitsPerMicron()
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        failures += 0 if passed else 1

    # Count cells and area by threshold voltage
    # Fill, decap and taps are left out, because they carry no logic and take
    # the implant of whatever stands beside them.
    counts = {"L": 0, "R": 0, "SL": 0}
    areas = {"L": 0, "R": 0, "SL": 0}
    left_out = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if name.startswith(PHYSICAL) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            left_out += 1
            continue
        match = FLAVOUR.search(name)
        if match is None:
            unknown.append(name)
            continue
        counts[match[1]] += 1
        areas[match[1]] += master.getWidth() * master.getHeight()

    cells = sum(counts.values())
    area = sum(areas.values())
    print(f"{cells} standard cells, {area / scale ** 2:.1f} um2; {left_out} fill, decap and tap cells left out",
          flush=True)
    for flavour in ("L", "R", "SL"):
        print(f"  {flavour + 'VT':5s} {counts[flavour]:6d} cells {100 * counts[flavour] / max(cells, 1):5.1f}%  "
              f"{areas[flavour] / scale ** 2:8.1f} um2 {100 * areas[flavour] / max(area, 1):5.1f}%", flush=True)

    item("threshold voltage", cells > 0 and not unknown,
         f"{len(unknown)} cells of no known flavour {sorted(set(unknown))[:3]}")
    share = counts["SL"] / max(cells, 1)
    item("SLVT share", cells > 0 and share <= LIMIT,
         f"{counts['SL']} of {cells} cells, {100 * share:.1f}% (area {100 * areas['SL'] / max(area, 1):.1f}%), "
         f"limit {100 * LIMIT:.0f}% of cells")

    print(f"check_slvt: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
