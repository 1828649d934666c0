"""Check of the sge abstract against its database"""

import argparse
import pathlib
import re
import sys

import odb
import yaml

ROOT = pathlib.Path(__file__).resolve().parents[1]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


class Macro:
    """The shapes of one MACRO of a LEF file, in database units."""

    def __init__(self, name, scale):
        self.name = name
        self.scale = scale
        self.size = None
        self.pins = {}
        self.obstructions = {}


# Read one macro's size, pins and obstructions
def parse_lef(path, name, scale):
    macro = Macro(name, scale)
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ; ").split()
    index = 0
    section = None
    pin = None
    layer = None
    inside = False

    def number(text):
        return round(float(text) * scale)

    while index < len(tokens):
        token = tokens[index]
        if not inside:
            if token == "MACRO" and tokens[index + 1] == name:
                inside = True
                index += 1
        elif token == "END" and tokens[index + 1] == name and section is None:
            break
        elif token == "SIZE":
            macro.size = (number(tokens[index + 1]), number(tokens[index + 3]))
            index += 4
        elif token == "PIN" and section is None:
            pin = tokens[index + 1]
            section = "pin"
            macro.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            index += 1
        elif token == "END" and section == "pin" and tokens[index + 1] == pin:
            section = None
            index += 1
        elif token == "DIRECTION" and section == "pin":
            macro.pins[pin]["direction"] = tokens[index + 1]
        elif token == "USE" and section == "pin":
            macro.pins[pin]["use"] = tokens[index + 1]
        elif token == "OBS" and section is None:
            section = "obs"
        elif token == "END" and section == "obs":
            section = None
        elif token == "LAYER" and section in ("pin", "obs"):
            layer = tokens[index + 1]
            index += 1
        elif token == "RECT" and section in ("pin", "obs"):
            values = tokens[index + 1:index + 5]
            if values[0] == "MASK":
                values = tokens[index + 3:index + 7]
                index += 2
            box = tuple(number(value) for value in values)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "pin":
                macro.pins[pin]["shapes"].add((layer, box))
            else:
                macro.obstructions.setdefault(layer, []).append(box)
            index += 4
        elif token == "POLYGON" and section in ("pin", "obs"):
            # Polygons are outside what the abstract writes, so they count as a fault
            macro.obstructions.setdefault("POLYGON", []).append(layer)
        index += 1
    if not inside:
        return None
    return macro


# Cover rectangles with a grid of the distinct edges
class Region:
    def __init__(self, boxes):
        self.xs = sorted({value for box in boxes for value in (box[0], box[2])})
        self.ys = sorted({value for box in boxes for value in (box[1], box[3])})
        self.filled = set()
        for box in boxes:
            for column in range(self.xs.index(box[0]), self.xs.index(box[2])):
                for row in range(self.ys.index(box[1]), self.ys.index(box[3])):
                    self.filled.add((column, row))

    def area(self):
        return sum((self.xs[column + 1] - self.xs[column]) * (self.ys[row + 1] - self.ys[row])
                   for column, row in self.filled)

    # A grid point is a corner where one or three of its four cells are filled,
    # or two that touch only at the point
    def corners(self):
        found = set()
        for column in range(len(self.xs)):
            for row in range(len(self.ys)):
                around = [(column - 1, row - 1) in self.filled, (column, row - 1) in self.filled,
                          (column, row) in self.filled, (column - 1, row) in self.filled]
                count = sum(around)
                if count in (1, 3) or (count == 2 and around[0] == around[2]):
                    found.add((self.xs[column], self.ys[row]))
        return found


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# Find the die's L as the die less the notch blockage at its north-east corner
def database_l(block):
    die = block.getDieArea()
    notches = [blockage.getBBox() for blockage in block.getBlockages()
               if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
    if len(notches) != 1:
        return die, None, []
    notch = notches[0]
    notch_box = (notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax())
    rectangles = [(die.xMin(), die.yMin(), notch.xMin(), die.yMax()),
                  (notch.xMin(), die.yMin(), die.xMax(), notch.yMin())]
    return die, notch_box, rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "floorplan.yaml")
    arguments = parser.parse_args()
    report = Report()

    print(f"reading {arguments.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def um(value):
        return f"{value / scale:g}"

    def box_text(box):
        return "(" + ", ".join(um(value) for value in box) + ")"

    print(f"reading {arguments.lef}", flush=True)
    macro = parse_lef(arguments.lef, block.getName(), scale)
    if macro is None:
        print(f"check_lef: {arguments.lef} has no MACRO {block.getName()}", flush=True)
        sys.exit(1)

    # Check the outline
    die, notch, rectangles = database_l(block)
    if notch is None:
        print("check_lef: the database has no single notch blockage at its north-east corner", flush=True)
        sys.exit(1)
    expected = Region(rectangles)
    print(f"database L: area {expected.area() / scale ** 2:.1f} um2, corners "
          + " ".join(box_text(corner) for corner in sorted(expected.corners())), flush=True)
    size = (die.dx(), die.dy())
    report.item("size", macro.size == size,
                f"SIZE {' x '.join(um(value) for value in macro.size or (0, 0))} um, die {um(size[0])} x {um(size[1])} um")
    outline = macro.obstructions.get("OVERLAP", [])
    if outline:
        found = Region(outline)
        same = found.area() == expected.area() and found.corners() == expected.corners()
        detail = (f"{len(outline)} OVERLAP rectangles, area {found.area() / scale ** 2:.1f} um2, corners "
                  + " ".join(box_text(corner) for corner in sorted(found.corners())))
    else:
        same = False
        detail = "no OVERLAP obstruction"
    report.item("outline", same, detail)

    # Check the pins against the block's ports
    ports = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        ports[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)
    signals = {name for name, (kind, _, _) in ports.items() if kind not in ("POWER", "GROUND")}
    supplies = set(ports) - signals
    missing = sorted(signals - set(macro.pins))
    report.item("signal pins", not missing,
                f"{len(signals & set(macro.pins))} of {len(signals)} signal ports are pins, missing {missing[:4]}")
    extra = sorted(set(macro.pins) - set(ports))
    report.item("extra pins", not extra, f"{len(extra)} pins that are no port {extra[:4]}")
    moved = sorted(name for name in set(macro.pins) & set(ports) if macro.pins[name]["shapes"] != ports[name][2])
    report.item("pin shapes", not moved, f"{len(moved)} pins whose shapes differ from the database {moved[:4]}")
    turned = sorted(name for name in set(macro.pins) & set(ports)
                    if macro.pins[name]["direction"] != ports[name][1])
    report.item("pin directions", not turned, f"{len(turned)} pins with another direction {turned[:4]}")
    supply_pins = {name: macro.pins[name] for name in supplies if name in macro.pins}
    layers = sorted({layer for pin in supply_pins.values() for layer, _ in pin["shapes"]})
    uses = all(pin["use"] == ports[name][0] for name, pin in supply_pins.items())
    report.item("supply pins", bool(supplies) and len(supply_pins) == len(supplies) and uses,
                f"{', '.join(sorted(supply_pins))} of {', '.join(sorted(supplies))}, on {', '.join(layers)}, "
                f"with {'matching' if uses else 'wrong'} USE")

    # Check that no obstruction reaches into the notch
    inside = [(layer, box) for layer, boxes in macro.obstructions.items() if layer != "POLYGON"
              for box in boxes if overlap(box, notch)]
    inside += [(name, box) for name, pin in macro.pins.items() for _, box in pin["shapes"] if overlap(box, notch)]
    polygons = macro.obstructions.get("POLYGON", [])
    report.item("notch", not inside and not polygons,
                f"{len(inside)} shapes and {len(polygons)} polygons in the notch {box_text(notch)} "
                + " ".join(f"{layer} {box_text(box)}" for layer, box in inside[:3]))

    # Check that the signal layers are blocked over the whole L
    settings = yaml.safe_load(arguments.settings.read_text())
    top_signal = settings["routing"]["signal_layers"][-1]
    routing = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    signal_layers = routing[:routing.index(top_signal) + 1]
    open_layers = []
    for layer in signal_layers:
        boxes = [box for box in macro.obstructions.get(layer, []) if not overlap(box, notch)]
        if not boxes or Region(rectangles + boxes).area() != expected.area() or Region(boxes).area() != expected.area():
            open_layers.append(layer)
    report.item("signal layers", not open_layers,
                f"{', '.join(signal_layers)} blocked over the whole L, open: {', '.join(open_layers) or 'none'}")

    print(f"check_lef: {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
