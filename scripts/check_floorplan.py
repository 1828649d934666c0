"""Floorplan and scan check"""

import argparse
import fnmatch
import json
import os
import pathlib
import re
import sys
import tomllib

import odb
import yaml

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIMITS = ROOT / "signoff" / "sge.limits.toml"
FILLERS = ("FILLER", "DECAP")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def same(first, second):
    if isinstance(first, odb.dbBTerm) and isinstance(second, odb.dbBTerm):
        return first.getName() == second.getName()
    if isinstance(first, odb.dbITerm) and isinstance(second, odb.dbITerm):
        return first.getInst().getId() == second.getInst().getId() and first.getMTerm().getName() == second.getMTerm().getName()
    return False


# Read the database, or a DEF with the kit's LEF views
def load(arguments, settings):
    database = odb.dbDatabase.create()
    if arguments.odb:
        print(f"reading {arguments.odb}", flush=True)
        odb.read_db(database, str(arguments.odb))
    else:
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        odb.read_lef(database, str(lef / "asap7_tech_1x_201209.lef"))
        for flavour in ("L", "R", "SL"):
            odb.read_lef(database, str(lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        for master in sorted({rule["master"] for rule in settings["macros"]["instances"].values()}):
            odb.read_lef(database, str(lef / f"{master}.lef"))
        print(f"reading {arguments.def_file}", flush=True)
        odb.read_def(database.getTech(), str(arguments.def_file))
    block = database.getChip().getBlock()
    return database, block


class Floorplan:
    """The die, the notch that the specification removes and the core's L."""

    def __init__(self, block, settings):
        outline = settings["outline"]
        self.scale = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        self.die = die
        self.core = core
        self.width = die.dx()
        self.height = die.dy()
        self.notch_x = die.xMin() + (1 - outline["notch_width"]) * self.width
        self.notch_y = die.yMin() + (1 - outline["notch_height"]) * self.height
        self.margin = core.xMin() - die.xMin()

    def um(self, value):
        return value / self.scale

    def in_notch(self, box):
        return box.xMax() > self.notch_x and box.yMax() > self.notch_y

    def core_l_area(self):
        cut_x = max(self.core.xMax() - (self.notch_x - self.margin), 0)
        cut_y = max(self.core.yMax() - (self.notch_y - self.margin), 0)
        return self.core.dx() * self.core.dy() - cut_x * cut_y


# Check the 4:3 die
def check_outline(report, plan, settings):
    aspect = plan.width / plan.height
    expected = settings["outline"]["aspect"]
    report.item("outline", abs(aspect - expected) <= 0.01 * expected,
                f"die {plan.um(plan.width):.2f} x {plan.um(plan.height):.2f} um, aspect {aspect:.4f}")


# Check cells, taps and macros over the L-shaped core
def check_utilization(report, plan, block, settings):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.getName().startswith(FILLERS):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / plan.core_l_area()
    target = settings["outline"]["utilization"]
    tolerance = settings["outline"]["utilization_tolerance"]
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{100 * utilization:.1f}% of the L-shaped core "
                f"({area / plan.scale ** 2:.0f} of {plan.core_l_area() / plan.scale ** 2:.0f} um2), "
                f"target {100 * target:.0f}% +/- {100 * tolerance:.0f}")


# Check that nothing of the block lies in the notch
def wire_shapes(wire):
    """Layer and box of each shape of a net's wire, read path by path, because
    a routed database's dbWire has no getGeometry. A via gives its top layer."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layer = via.getTopLayer() if via is not None else None
            else:
                layer = item.getTechLayer()
            yield layer, item.getBox()


def check_notch(report, plan, block):
    rows = [row.getName() for row in block.getRows() if plan.in_notch(row.getBBox())]
    report.item("notch rows", not rows, f"{len(rows)} rows reach into the notch")

    insts = [plain(inst.getName()) for inst in block.getInsts() if inst.isPlaced() and plan.in_notch(inst.getBBox())]
    report.item("notch instances", not insts, f"{len(insts)} cells or macros in the notch {insts[:3]}")

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(plan.in_notch(box) for box in bpin.getBoxes()):
                pins.append(bterm.getName())
    report.item("notch pins", not pins, f"{len(pins)} pins in the notch {pins[:3]}")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(1 for wire in swire.getWires() if plan.in_notch(wire))
    report.item("notch supply", shapes == 0, f"{shapes} supply shapes in the notch")

    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            wires += sum(1 for _, box in wire_shapes(wire) if plan.in_notch(box))
    report.item("notch wires", wires == 0, f"{wires} signal wire shapes in the notch")

    notch = odb.Rect(int(plan.notch_x), int(plan.notch_y), plan.die.xMax(), plan.die.yMax())
    placement = any(contains(blockage.getBBox(), notch) for blockage in block.getBlockages())
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and contains(obstruction.getBBox(), notch)}
    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [layer for layer in routing if layer not in layers]
    report.item("notch blockages", placement and not missing,
                f"placement {'blocked' if placement else 'open'}, routing open on {missing or 'no layer'}")


# Match the macros to their instance paths
def macro_rules(block, settings):
    found = {}
    for role, rule in settings["macros"]["instances"].items():
        pattern = re.escape(rule["path"]).replace(r"\*", r"\d+")
        for inst in block.getInsts():
            if re.fullmatch(pattern, plain(inst.getName())):
                found[inst.getName()] = (role, rule, inst)
    return found


# Check each macro's master, orientation, grid, halo and keep-out
def check_macros(report, plan, block, settings):
    memories = settings["macros"]
    halo = round(memories["halo_um"] * plan.scale)
    found = macro_rules(block, settings)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    unknown = [plain(inst.getName()) for inst in macros if inst.getName() not in found]
    wrong = [plain(name) for name, (role, rule, inst) in found.items() if inst.getMaster().getName() != rule["master"]]
    roles = {role for role, rule, inst in found.values()}
    absent = [role for role in memories["instances"] if role not in roles]
    report.item("macro instances", not unknown and not wrong and not absent,
                f"{len(found)} found by path, unknown {unknown}, wrong master {wrong}, missing {absent}")

    bad = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in macros
           if inst.getOrient() not in memories["orientations"]]
    report.item("macro orientation", not bad, f"allowed {memories['orientations']}, other {bad}")

    loose = [plain(inst.getName()) for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report.item("macros fixed", not loose, f"not fixed {loose}")

    grid = block.getTech().getManufacturingGrid()
    off_grid = [plain(inst.getName()) for inst in macros
                if any(value % grid for value in inst.getLocation())]
    outside = [plain(inst.getName()) for inst in macros
               if not contains(plan.core, inst.getBBox()) or plan.in_notch(inst.getBBox())]
    report.item("macro legality", not off_grid and not outside,
                f"off the manufacturing grid {off_grid}, outside the core's L {outside}")

    tracks = block.findTrackGrid(block.getTech().findLayer("M4"))
    if tracks is None:
        report.item("macro pins on track", False, "the block has no M4 tracks")
    else:
        rows = set(tracks.getGridY())
        off_track = set()
        for inst in macros:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                box = iterm.getBBox()
                if (box.yMin() + box.yMax()) // 2 not in rows:
                    off_track.add(plain(inst.getName()))
        report.item("macro pins on track", not off_track, f"M4 pins off track on {sorted(off_track)}")

    no_halo = []
    for inst in macros:
        box = inst.getHalo()
        if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
            no_halo.append(plain(inst.getName()))
    report.item("macro halos", not no_halo, f"halo under {memories['halo_um']} um on {no_halo}")

    intruders = []
    for inst in macros:
        box = inst.getBBox()
        keep = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for other in block.getInsts():
            if other.getId() == inst.getId() or not other.isPlaced():
                continue
            if overlap(keep, other.getBBox()):
                intruders.append(f"{plain(other.getName())} in {plain(inst.getName())}")
    report.item("macro keep-outs", not intruders, f"{len(intruders)} instances inside a halo {intruders[:3]}")


# Check each port against its edge
def check_pins(report, plan, block, settings):
    pins = settings["pins"]
    layers = {pins["horizontal_layer"], pins["vertical_layer"]}
    tolerance = 0.3 * plan.scale
    near = pins["notch"]["near_corner_um"] * plan.scale
    grouped = set()

    def ports(side):
        names = [bterm.getName() for bterm in block.getBTerms()
                 if any(fnmatch.fnmatchcase(bterm.getName(), pattern.replace("[", "[[]")) for pattern in pins[side]["ports"])]
        grouped.update(names)
        return names

    def boxes(name):
        return [box for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()]

    for side in ("west", "south", "notch"):
        misplaced = []
        for name in ports(side):
            shapes = boxes(name)
            if not shapes:
                misplaced.append(f"{name} unplaced")
                continue
            for box in shapes:
                if box.getTechLayer().getName() not in layers:
                    misplaced.append(f"{name} on {box.getTechLayer().getName()}")
                if side == "west":
                    low, high = (plan.die.yMin() + fraction * plan.height for fraction in pins["west"]["span"])
                    ok = box.xMin() == plan.die.xMin() and low <= (box.yMin() + box.yMax()) / 2 <= high
                elif side == "south":
                    low, high = (plan.die.xMin() + fraction * plan.width for fraction in pins["south"]["span"])
                    ok = box.yMin() == plan.die.yMin() and low <= (box.xMin() + box.xMax()) / 2 <= high
                else:
                    on_south = (plan.notch_y - tolerance <= box.yMax() <= plan.notch_y
                                and plan.notch_x - tolerance <= box.xMin() <= plan.notch_x + near)
                    on_west = (plan.notch_x - tolerance <= box.xMax() <= plan.notch_x
                               and plan.notch_y - tolerance <= box.yMin() <= plan.notch_y + near)
                    ok = on_south or on_west
                if not ok:
                    misplaced.append(name)
        report.item(f"pins {side}", not misplaced,
                    f"{len(ports(side))} ports, misplaced {sorted(set(misplaced))[:4]}")

    others = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in grouped]
    report.item("pins assigned", not others, f"ports on no side {others[:4]}")


# Find the port or pin that drives a net
def driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net, through_gates=False):
    """The port or pin that drives a net, looking through buffers and inverters."""
    for _ in range(64):
        origin = driver(net)
        if not isinstance(origin, odb.dbITerm):
            return origin
        inst = origin.getInst()
        master = inst.getMaster().getName()
        if BUFFERS.match(master):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        elif through_gates and master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return origin
    return None


def port_name(origin):
    return origin.getName() if isinstance(origin, odb.dbBTerm) else None


# Check the chains against their clocks, ports and synchronisers
def check_chains(report, block, settings, chains_file):
    scan = settings["scan"]
    if chains_file is None or not chains_file.exists():
        report.item("scan chains", False, f"no chain file {chains_file}")
        return
    chains = json.loads(chains_file.read_text())["chains"]
    expected = [domain["clock"] for domain in scan["chains"] for _ in range(domain["count"])]
    clocks = [chain["clock"] for chain in chains]
    report.item("scan chain count", clocks == expected, f"{len(chains)} chains on {clocks}")

    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_flops = {name for name, inst in by_name.items() if inst.findITerm("SI") is not None}
    seen = {}
    wrong_clock = []
    broken = []
    ends = []
    first_stage = re.compile(scan["synchroniser_first_stage"])
    for chain in chains:
        index = chain["chain"]
        previous = block.findBTerm(chain["scan_in"])
        for name in chain["flops"]:
            seen[name] = seen.get(name, 0) + 1
            inst = by_name.get(name)
            if inst is None or inst.findITerm("SI") is None:
                broken.append(f"{index}: {name} is no scan flop")
                previous = None
                continue
            clock = port_name(source(inst.findITerm("CLK").getNet(), through_gates=True))
            if clock != chain["clock"]:
                wrong_clock.append(f"{name} on {clock}")
            origin = source(inst.findITerm("SI").getNet())
            if previous is None or origin is None or not same(origin, previous):
                broken.append(f"{index}: {name}")
            previous = inst.findITerm("QN")
        port = block.findBTerm(chain["scan_out"])
        net = port.getNet() if port is not None else None
        origin = source(net)
        if previous is None or origin is None or not same(origin, previous):
            broken.append(f"{index}: {chain['scan_out']}")
        if chain["flops"] and first_stage.search(chain["flops"][-1]):
            ends.append(f"{index}: {chain['flops'][-1]}")

    report.item("scan membership by clock", not wrong_clock, f"{len(wrong_clock)} flops on another clock {wrong_clock[:3]}")
    unchained = sorted(scan_flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    report.item("scan coverage", not unchained and not repeated,
                f"{len(scan_flops)} scan flops, {len(unchained)} in no chain, {len(repeated)} in two")
    report.item("scan stitching", not broken, f"{len(broken)} broken links {broken[:3]}")
    report.item("scan chain ends", not ends, f"chains ending on a synchroniser's first stage {ends}")

    enable = [name for name in scan_flops
              if port_name(source(by_name[name].findITerm("SE").getNet())) != scan["enable"]]
    report.item("scan enable", not enable, f"{len(enable)} flops whose SE is not {scan['enable']}")


# Check the routing layers against the specification's limits
def check_layers(report, block, settings):
    limits = tomllib.loads(LIMITS.read_text())["routing"]
    tech = block.getTech()
    top = tech.findLayer(limits["top_layer"]).getRoutingLevel()
    top_supply = tech.findLayer(limits["top_supply_layer"]).getRoutingLevel()
    routing = settings["routing"]
    flow_top = max(tech.findLayer(routing[kind][1]).getRoutingLevel() for kind in ("signal_layers", "clock_layers"))
    report.item("signal layer setting", flow_top <= top,
                f"flow routes signals to {routing['signal_layers'][1]} and clocks to {routing['clock_layers'][1]}, "
                f"limit {limits['top_layer']}")

    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        for layer, box in wire_shapes(wire):
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                high.add(net.getName())
    report.item("signal layers", not high, f"{len(high)} pins or nets above {limits['top_layer']} {sorted(high)[:3]}")

    supply = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_supply:
                    supply += 1
    report.item("supply layers", supply == 0, f"{supply} supply shapes above {limits['top_supply_layer']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    database = parser.add_mutually_exclusive_group(required=True)
    database.add_argument("--odb", type=pathlib.Path)
    database.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "floorplan.yaml")
    parser.add_argument("--chains", type=pathlib.Path)
    arguments = parser.parse_args()

    settings = yaml.safe_load(arguments.settings.read_text())
    database, block = load(arguments, settings)
    plan = Floorplan(block, settings)
    report = Report()

    check_outline(report, plan, settings)
    check_utilization(report, plan, block, settings)
    check_notch(report, plan, block)
    check_macros(report, plan, block, settings)
    check_pins(report, plan, block, settings)
    check_chains(report, block, settings, arguments.chains)
    check_layers(report, block, settings)

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
