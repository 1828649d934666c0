"""L-shaped abstract of sge"""

import argparse
import pathlib
import sys

import odb
import yaml

ROOT = pathlib.Path(__file__).resolve().parents[1]


def fail(message):
    print(f"lef_outline: {message}", flush=True)
    sys.exit(1)


def um(value, scale):
    text = f"{value / scale:.{len(str(scale)) - 1}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


# Find the die's L as the die less the notch blockage at its north-east corner
def l_rectangles(block):
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail(f"the die starts at ({die.xMin()}, {die.yMin()}), and the abstract's coordinates assume the origin")
    notches = [blockage.getBBox() for blockage in block.getBlockages()
               if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
    if len(notches) != 1:
        fail(f"expected one placement blockage at the die's north-east corner, found {len(notches)}")
    notch = notches[0]
    west = (die.xMin(), die.yMin(), notch.xMin(), die.yMax())
    south = (notch.xMin(), die.yMin(), die.xMax(), notch.yMin())
    return west, south, (notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax())


# Collect the supply shapes of the given layers that are not pins
def supply_shapes(block, layers):
    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    pins.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                boxes = sbox.getViaBoxes([]) if sbox.isVia() else [sbox]
                for box in boxes:
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                        shapes.setdefault(box.getTechLayer().getName(), []).append(
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Keep the largest shapes and drop those inside a kept shape or a pin
    kept = {}
    for layer, boxes in shapes.items():
        boxes.sort(key=lambda shape: (shape[2] - shape[0]) * (shape[3] - shape[1]), reverse=True)
        kept[layer] = []
        for shape in boxes:
            if not any(contains(other, shape) for other in kept[layer] + pins.get(layer, [])):
                kept[layer].append(shape)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--abstract", required=True, type=pathlib.Path)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "floorplan.yaml")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    print(f"reading {arguments.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    west, south, notch = l_rectangles(block)
    print(f"L: die {um(block.getDieArea().xMax(), scale)} x {um(block.getDieArea().yMax(), scale)} um, "
          f"notch from ({um(notch[0], scale)}, {um(notch[1], scale)})", flush=True)

    # Split the routing layers at the highest signal layer
    settings = yaml.safe_load(arguments.settings.read_text())
    top_signal = settings["routing"]["signal_layers"][-1]
    routing = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    if top_signal not in routing:
        fail(f"{top_signal} is not a routing layer")
    signal_layers = routing[:routing.index(top_signal) + 1]
    supply_layers = routing[routing.index(top_signal) + 1:]

    # Keep the abstract's header and pins, up to its obstructions
    lines = arguments.abstract.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{arguments.abstract} has {len(starts)} OBS sections, expected one")
    head = lines[:starts[0]]
    macro = [line.split()[1] for line in head if line.startswith("MACRO ")]
    if macro != [block.getName()]:
        fail(f"{arguments.abstract} describes {macro}, not {block.getName()}")

    # Write the obstructions, then the outline on the overlap layer
    # The signal layers are blocked over the whole L, the supply layers only
    # where the block has shapes that are not pins. The notch stays free. The
    # outline comes last because the kit's technology LEF has no OVERLAP layer,
    # and OpenROAD's reader drops every obstruction after an undefined layer.
    def rect(box):
        return "      RECT " + " ".join(um(value, scale) for value in box) + " ;"

    body = ["  OBS"]
    for layer in signal_layers:
        body += [f"    LAYER {layer} ;", rect(west), rect(south)]
    supply = supply_shapes(block, supply_layers)
    for layer in supply_layers:
        shapes = supply.get(layer, [])
        if shapes:
            body += [f"    LAYER {layer} ;"] + [rect(shape) for shape in shapes]
        print(f"{layer}: {len(shapes)} supply shapes besides the pins", flush=True)
    body += ["    LAYER OVERLAP ;", rect(west), rect(south)]
    body += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

    # Say how the file was made, since a copy of it is committed
    note = [f"# Generated by 'make views' (scripts/lef_outline.py on OpenROAD's abstract of {arguments.odb.name});",
            "# do not edit. The committed copy in views/ is held to the rebuilt one by sign-off."]
    arguments.out.write_text("\n".join(note + head + body))
    print(f"wrote {arguments.out}: L outline, {', '.join(signal_layers)} blocked over the L", flush=True)


if __name__ == "__main__":
    main()
