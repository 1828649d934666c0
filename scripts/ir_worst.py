"""Worst static drops per rail"""

import argparse
import csv
import pathlib
import sys


def column(header, *words):
    for index, name in enumerate(header):
        lowered = name.strip().lower()
        if all(word in lowered for word in words):
            return index
    raise ValueError(f"no column with {' '.join(words)} in {header}")


def region(x, y, notch):
    if x < notch[0] and y >= notch[1]:
        return "west part, north of the inner corner"
    if x < notch[0]:
        return "west part, south of the inner corner"
    return "south arm"


def worst_places(ir, supply, count):
    """The worst places of each rail, as (net, [(drop, layer, x, y)]) pairs, and the failures."""
    places = []
    failures = []
    for net, power in (("VDD", True), ("VSS", False)):
        path = ir / f"{net}.voltage.csv"
        if not path.exists():
            failures.append(f"{net}: {path} does not exist")
            continue
        with open(path) as stream:
            rows = list(csv.reader(stream))
        try:
            header = rows[0]
            x_column = column(header, "x", "location")
            y_column = column(header, "y", "location")
            volt_column = column(header, "voltage")
            layer_column = column(header, "layer")
        except (IndexError, ValueError) as error:
            failures.append(f"{net}: {path} cannot be read ({error})")
            continue
        worst = {}
        for row in rows[1:]:
            if len(row) <= max(x_column, y_column, volt_column, layer_column):
                continue
            x, y, volts = float(row[x_column]), float(row[y_column]), float(row[volt_column])
            drop = supply - volts if power else volts
            key = (round(x, 1), round(y, 1))
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, row[layer_column].strip(), x, y)
        if not worst:
            failures.append(f"{net}: {path} has no nodes")
            continue
        places.append((net, len(worst), sorted(worst.values(), reverse=True)[:count]))
    return places, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
    parser.add_argument("--corner", type=float, nargs=2, default=[148.392, 101.790],
                        help="inner corner of the notch in um")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    places, failures = worst_places(arguments.ir, arguments.supply, arguments.count)
    for failure in failures:
        print(f"FAIL  {failure}")
    for net, count, ranked in places:
        print(f"{net}: {count} places, worst {arguments.count}")
        print(f"  {'drop (mV)':>10} {'% of supply':>12} {'layer':>6} {'x (um)':>9} {'y (um)':>9}  region")
        for drop, layer, x, y in ranked:
            print(f"  {drop * 1000:10.2f} {drop / arguments.supply * 100:12.2f} {layer:>6} {x:9.2f} {y:9.2f}  "
                  f"{region(x, y, arguments.corner)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
