"""IR-drop design target"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys

NETS = {"VDD": True, "VSS": False}
COLUMNS = ("instance", "x location", "y location", "voltage")
PHYSICAL = ("FILLER_", "PHY_EDGE_ROW_", "TAP_")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# Report a bad argument as a FAIL line with exit 1, because an empty make
# variable for the target must fail like any other unreadable input.
class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(f"arguments: {message}")


def check_report(report, level):
    """The run must be a sign-off run of the level, with a verdict."""
    if not report.is_file():
        fail(f"{report} does not exist")
    try:
        content = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report} cannot be read ({error})")
    if not isinstance(content, dict):
        fail(f"{report} holds no report")
    if content.get("name") != level:
        fail(f"{report} is a run of level {content.get('name')!r}, not {level!r}")
    verdict = content.get("verdict")
    if not verdict:
        fail(f"{report} gives no verdict")
    print(f"check_ir_target: {report} is a run of level {level}, sign-off verdict {verdict}")


def supply_volts(folder):
    path = folder / "VDD.log"
    if not path.is_file():
        fail(f"{path} does not exist")
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", path.read_text(), re.MULTILINE)
    try:
        volts = float(match.group(1)) if match else 0.0
    except ValueError:
        volts = 0.0
    if not math.isfinite(volts) or volts <= 0:
        fail(f"{path} gives no supply voltage")
    return volts


def read_drops(path, supply, power):
    """Every instance terminal of one rail, as (drop in V, x, y, instance)."""
    if not path.is_file():
        fail(f"{path} does not exist")
    places = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip().lower() for name in next(rows, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        columns = [header.index(name) for name in COLUMNS]
        for row in rows:
            number = rows.line_num
            if len(row) != len(header):
                fail(f"{path} line {number} has {len(row)} fields, not {len(header)}: {','.join(row)}")
            instance = row[columns[0]].strip()
            try:
                x, y, volts = (float(row[index]) for index in columns[1:])
            except ValueError:
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            if not instance or not all(map(math.isfinite, (x, y, volts))):
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            places.append((supply - volts if power else volts, x, y, instance.replace("\\", "")))
    if not places:
        fail(f"{path} has no places")
    return places


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the ir folder of a sign-off run")
    parser.add_argument("--target-pct", required=True, type=float, help="design target per rail in % of the supply")
    parser.add_argument("--level", required=True, help="level whose sign-off run the folder must belong to")
    arguments = parser.parse_args()

    # Check the run and its level
    if not arguments.ir.is_dir():
        fail(f"{arguments.ir} is not a folder")
    if not math.isfinite(arguments.target_pct) or arguments.target_pct <= 0:
        fail(f"target of {arguments.target_pct}% is not a positive figure")
    check_report(arguments.ir.parent / "report.json", arguments.level)

    # Read the supply
    supply = supply_volts(arguments.ir)
    target = supply * arguments.target_pct / 100
    print(f"check_ir_target: target {arguments.target_pct}% of {supply} V = {target * 1000:.2f} mV")

    # Find the worst place of each rail
    verdicts = []
    for net, power in NETS.items():
        path = arguments.ir / f"{net}.voltage.csv"
        print(f"check_ir_target: reading {path}")
        places = read_drops(path, supply, power)

        # Name a cell that draws current where fill, end caps or taps share the worst node
        drop, x, y, instance = max(places, key=lambda place: (place[0], not place[3].startswith(PHYSICAL)))
        percent = drop / supply * 100
        over = sum(1 for place in places if place[0] > target)
        print(f"{net}: {len(places)} places, worst {drop * 1000:.2f} mV ({percent:.4f}%) at ({x}, {y}) um, "
              f"{instance}, {over} places over {target * 1000:.2f} mV")
        where = f"{drop * 1000:.2f} mV at ({x}, {y}) um, {instance}, {over} places over"
        if over:
            verdicts.append(f"FAIL  {net} {percent:.4f}% over the target of {arguments.target_pct}% ({where})")
        else:
            verdicts.append(f"PASS  {net} {percent:.4f}% within the target of {arguments.target_pct}% ({where})")

    # Print the verdict of each rail
    for line in verdicts:
        print(line)
    sys.exit(1 if any(line.startswith("FAIL") for line in verdicts) else 0)


if __name__ == "__main__":
    main()
