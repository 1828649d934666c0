"""IR-drop hot spots of a sign-off run"""

import argparse
import csv
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib

NETS = {"VDD": True, "VSS": False}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def supply_volts(folder):
    """The supply that the run's own solver used, from the power rail's log."""
    path = folder / "VDD.log"
    if not path.exists():
        fail(f"{path} does not exist")
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", path.read_text(), re.MULTILINE)
    if not match or float(match.group(1)) <= 0:
        fail(f"{path} gives no supply voltage")
    return float(match.group(1))


def check_database(report, database):
    """The sign-off run behind the IR results must have read the database."""
    if not report.exists():
        fail(f"{report} does not exist")
    if not database.exists():
        fail(f"{database} does not exist")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report} gives no inputs ({error})")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        while block := stream.read(1 << 20):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        fail(f"{report} is a run on another database than {database}")
    print(f"ir_hotspots: {report} judged {database}")


def read_drops(path, supply, power):
    """Every instance terminal of one rail, as (drop in V, x, y, instance)."""
    if not path.exists():
        fail(f"{path} does not exist")
    places = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = [name.strip().lower() for name in next(rows, [])]
        try:
            columns = [header.index(name) for name in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            fail(f"{path} has no instance, location and voltage columns")
        for number, row in enumerate(rows, start=2):
            try:
                instance, x, y, volts = (row[index] for index in columns)
                x, y, volts = float(x), float(y), float(volts)
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            if not all(map(math.isfinite, (x, y, volts))):
                fail(f"{path} line {number} is not a finite number")
            places.append((supply - volts if power else volts, x, y, instance.replace("\\", "")))
    if not places:
        fail(f"{path} has no places")
    return places


def clusters(points, reach):
    """Groups of points, each within reach of another point of its group."""
    cells = {}
    for index, (_, x, y, _) in enumerate(points):
        cells.setdefault((int(x // reach), int(y // reach)), []).append(index)
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for (column, row), members in cells.items():
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for index in members:
                    for other in cells.get((other_column, other_row), []):
                        if other > index and math.dist(points[index][1:3], points[other][1:3]) <= reach:
                            parent[root(other)] = root(index)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(points[index])
    return list(groups.values())


def merge(boxes):
    """Join overlapping boxes until none overlap."""
    boxes = [list(box) for box in boxes]
    joined = True
    while joined:
        joined = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[second]
                    joined = True
                    break
            if joined:
                break
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the ir folder of a sign-off run")
    threshold = parser.add_mutually_exclusive_group(required=True)
    threshold.add_argument("--limits", type=pathlib.Path, help="the level's limits file")
    threshold.add_argument("--threshold-pct", type=float, help="drop in % of the supply over which a place is hot")
    parser.add_argument("--margin", required=True, type=float,
                        help="reach between places of one hot spot, and the margin around it, in um")
    parser.add_argument("--fed", type=float, default=0.25,
                        help="share of the limit under which a place counts as well fed")
    parser.add_argument("--cell", type=float, default=5.0, help="cell of the drop map in um")
    parser.add_argument("--count", type=int, default=10, help="worst places listed per rail")
    parser.add_argument("--database", type=pathlib.Path,
                        help="database that the ECO starts from, which the run's report.json must list")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # Check that the IR results belong to the database
    if arguments.database:
        check_database(arguments.ir.parent / "report.json", arguments.database)

    # Read the limit and the supply
    if arguments.limits:
        with open(arguments.limits, "rb") as stream:
            limits = tomllib.load(stream).get("limits", {})
        if "ir_drop_pct" not in limits:
            fail(f"{arguments.limits} has no [limits] ir_drop_pct")
        limit_pct = float(limits["ir_drop_pct"])
    else:
        limit_pct = arguments.threshold_pct
    if not (math.isfinite(limit_pct) and limit_pct > 0):
        fail(f"threshold of {limit_pct}% is not a positive figure")
    supply = supply_volts(arguments.ir)
    limit = supply * limit_pct / 100
    print(f"ir_hotspots: threshold {limit_pct}% of {supply} V = {limit * 1000:.2f} mV")

    result = {"limit_pct": limit_pct, "supply_v": supply, "margin_um": arguments.margin, "rails": {},
              "regions": [], "map": {"cell_um": arguments.cell}}
    everywhere = []
    for net, power in NETS.items():
        places = read_drops(arguments.ir / f"{net}.voltage.csv", supply, power)
        everywhere += [(net, place) for place in places]

        # List the worst places
        places.sort(key=lambda place: place[0], reverse=True)
        over = [place for place in places if place[0] > limit]
        print(f"{net}: {len(places)} places, {len(over)} over the threshold, worst {places[0][0] * 1000:.2f} mV "
              f"({places[0][0] / supply * 100:.2f}%)")
        print(f"  {'drop (mV)':>10} {'%':>6} {'x (um)':>9} {'y (um)':>9}  instance")
        for drop, x, y, instance in places[:arguments.count]:
            print(f"  {drop * 1000:10.2f} {drop / supply * 100:6.2f} {x:9.2f} {y:9.2f}  {instance}")
        result["rails"][net] = {
            "places": len(places), "over": len(over),
            "worst_mv": round(places[0][0] * 1000, 3), "worst_pct": round(places[0][0] / supply * 100, 3),
            "worst": [{"drop_mv": round(drop * 1000, 3), "x": x, "y": y, "instance": instance}
                      for drop, x, y, instance in places[:arguments.count]]}

        # Group the places over the limit into regions
        # A region reaches from its hot spot to the nearest well-fed place of
        # its net, so that new straps there carry current from the grid that
        # the bumps feed well.
        fed = [place for place in places if place[0] < arguments.fed * limit]
        if over and not fed:
            fail(f"{net}: no place lies under {arguments.fed} of the limit, so the hot spots have no fed place to reach")
        boxes = []
        for group in clusters(over, arguments.margin):
            worst = max(group)
            nearest = min(fed, key=lambda place: math.dist(place[1:3], worst[1:3]))
            xs = [place[1] for place in group] + [nearest[1]]
            ys = [place[2] for place in group] + [nearest[2]]
            boxes.append([min(xs) - arguments.margin, min(ys) - arguments.margin,
                          max(xs) + arguments.margin, max(ys) + arguments.margin])
        for index, box in enumerate(sorted(merge(boxes))):
            inside = [place for place in over if box[0] <= place[1] <= box[2] and box[1] <= place[2] <= box[3]]
            worst = max(inside)
            region = {"name": f"{net.lower()}_{index}", "net": net, "box": [round(value, 3) for value in box],
                      "places": len(inside), "worst_mv": round(worst[0] * 1000, 3),
                      "worst_at": [worst[1], worst[2]], "worst_instance": worst[3]}
            result["regions"].append(region)
            print(f"region {region['name']}: {len(inside)} places over the threshold in "
                  f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, worst "
                  f"{region['worst_mv']:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um")

    # Map the drop of both rails as a share of the limit
    # A cell holds the larger drop of the two rails, since a cell draws on both.
    cell = arguments.cell
    x_low = min(place[1] for _, place in everywhere)
    y_low = min(place[2] for _, place in everywhere)
    shares = {}
    for net, (drop, x, y, _) in everywhere:
        key = (int((x - x_low) // cell), int((y - y_low) // cell))
        shares[key] = max(shares.get(key, 0.0), drop / limit)
    columns = max(key[0] for key in shares) + 1
    rows = max(key[1] for key in shares) + 1
    result["map"].update({"origin_um": [x_low, y_low], "columns": columns, "rows": rows,
                          "share": [[round(shares.get((column, row), 0.0), 4) for column in range(columns)]
                                    for row in range(rows)]})

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"ir_hotspots: {len(result['regions'])} regions, wrote {arguments.out}")


if __name__ == "__main__":
    main()
