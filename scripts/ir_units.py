"""Worst static drops per rail, with the cell and unit at each place

Run as: openroad -python -no_init -exit scripts/ir_units.py --odb DB --ir DIR
The places are those of ir_worst.py. Each is given the standard cells whose
outlines are nearest to it (the drops sit on the M1 rails between rows, which
the cells of both rows touch), and the unit that each cell's name carries. Synthesis flattens the design, so only
registers and clock gates keep their unit's name; clock tree cells are named
by the tree builder, and other logic cells carry no unit.
"""

import argparse
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from ir_worst import region, worst_places  # noqa: E402

UNITS = [
    ("g_engine[0]", "engine 0"), ("g_engine[1]", "engine 1"), ("g_engine[2]", "engine 2"),
    ("u_search", "search"), ("u_vectors", "vectors"), ("u_reorder", "reorder"),
    ("u_request", "request"), ("u_config", "configuration"), ("u_handshake", "handshake"),
    ("u_ahb", "AHB-Lite slave"), ("clkbuf", "clock tree"), ("clock_delay", "clock tree"),
    ("clkload", "clock tree"),
]


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "no unit in the name"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
    parser.add_argument("--corner", type=float, nargs=2, default=[148.392, 101.790],
                        help="inner corner of the notch in um")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    if not arguments.odb.exists():
        print(f"FAIL  {arguments.odb} does not exist")
        sys.exit(1)
    places, failures = worst_places(arguments.ir, arguments.supply, arguments.count)
    for failure in failures:
        print(f"FAIL  {failure}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        cells.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale,
                      inst.getName().replace("\\", ""), master.getName()))
    if not cells:
        print(f"FAIL  {arguments.odb} has no standard cells")
        sys.exit(1)

    for net, count, ranked in places:
        print(f"{net}: {count} places, worst {len(ranked)}")
        print(f"  {'drop (mV)':>9} {'%':>5} {'layer':>5} {'x (um)':>8} {'y (um)':>8}  {'region':<11} cell, master, unit")
        for drop, layer, x, y in ranked:
            def distance(cell):
                dx = max(cell[0] - x, 0.0, x - cell[2])
                dy = max(cell[1] - y, 0.0, y - cell[3])
                return dx * dx + dy * dy
            # A rail node touches the cells of the rows on both sides of it
            best = min(distance(cell) for cell in cells)
            nearest = [cell for cell in cells if distance(cell) <= best + 1e-4]
            names = "; ".join(f"{cell[4]}, {cell[5]}, {unit(cell[4])}" for cell in nearest)
            print(f"  {drop * 1000:9.2f} {drop / arguments.supply * 100:5.2f} {layer:>5} {x:8.2f} {y:8.2f}  "
                  f"{region(x, y, arguments.corner):<11} {names}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
