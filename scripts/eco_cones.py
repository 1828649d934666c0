# Functional ECO netlist difference

import argparse
import gzip
import json
import random
import re
import sys

# Output pins of the kit's cells and of the memories
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
MEMORY = re.compile(r"^fake(ram|regfile)")
TIE = {"TIELOx1": "0", "TIEHIx1": "1"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


# Random patterns that stand for a net's logic function
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Read the output functions of the kit's cells from Liberty, by cell name without flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cell_base(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]*", text):
                        sys.exit(f"eco_cones: cannot read the function of {cell}.{pin} in {path}: {match.group(1)}")
                    functions[(cell, pin)] = (text, sorted(set(re.findall(r"[A-Za-z_]\w*", text))))
    if not functions:
        sys.exit("eco_cones: no cell functions in the Liberty files")
    return functions


def cell_base(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def register_base(name):
    return name.split("$", 1)[0]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        port = PORT.match(line)
        if port:
            kind, high, low, name = port.groups()
            name = net_name(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            master = match.group(1)
            name = net_name(match.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                connection = CONNECTION.match(lines[index])
                if not connection:
                    sys.exit(f"eco_cones: cannot read line {index + 1} of {path}: {lines[index].rstrip()}")
                pins[connection.group(1)] = net_name(connection.group(2))
                index += 1
            cells[name] = {"master": master, "pins": pins}
        index += 1
    if not cells:
        sys.exit(f"eco_cones: no cells in {path}")
    return cells, inputs, outputs


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} of {path} has two drivers")
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell_base(cell["master"])):
                base = register_base(name)
                if base in self.registers:
                    sys.exit(f"eco_cones: two registers named {base} in {path}")
                self.registers[base] = name
        self.signatures = {}

    @staticmethod
    def is_output(cell, pin):
        if MEMORY.match(cell["master"]):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def leaf(self, net):
        """Name a net that ends a cone, or give None for a gate's output."""
        if re.fullmatch(r"1'[bh]0|1'[bh]1", net):
            return "constant " + net[-1]
        if net in self.inputs:
            return "port " + net
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        cell = self.cells[name]
        base = cell_base(cell["master"])
        if base in TIE:
            return "constant " + TIE[base]
        if SEQUENTIAL.match(base):
            return f"register {register_base(name)} {pin}"
        if MEMORY.match(cell["master"]):
            return f"memory {name} {pin}"
        return None

    def leaf_value(self, leaf):
        if leaf == "constant 0":
            return 0
        if leaf == "constant 1":
            return MASK
        return random.Random(leaf).getrandbits(PATTERNS)

    def signature(self, net):
        """Simulate a net's logic function on random values of its cone's leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            inputs = sorted((p, n) for p, n in cell["pins"].items() if not self.is_output(cell, p))
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            key = (cell_base(cell["master"]), pin)
            if key not in self.functions:
                sys.exit(f"eco_cones: no Liberty function for {cell['master']}.{pin}")
            text, names = self.functions[key]
            values = dict(inputs)
            missing_pins = [p for p in names if p not in values]
            if missing_pins:
                sys.exit(f"eco_cones: {name} has no connection on {missing_pins}")
            self.signatures[current] = eval(text, {}, {p: self.signatures[values[p]] for p in names}) & MASK
            stack.pop()
        return self.signatures[net]

    def cone_nets(self, nets):
        """List every net of some nets' cones, leaves included."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if self.leaf(net) is None:
                name, _ = self.driver[net]
                cell = self.cells[name]
                stack.extend(n for p, n in cell["pins"].items() if not self.is_output(cell, p))
        return found

    def register_inputs(self, base):
        cell = self.cells[self.registers[base]]
        return {pin: net for pin, net in cell["pins"].items() if not self.is_output(cell, pin)}

    def cone(self, nets, reused):
        """List the gates between some nets and their cones' leaves."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None or net in reused:
                continue
            name, _ = self.driver[net]
            gates.add(name)
            cell = self.cells[name]
            stack.extend(n for p, n in cell["pins"].items() if not self.is_output(cell, p))
        return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesised netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--nets", required=True, help="names of the nets of the routed database, one a line")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the standard cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both netlists
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)
    print(f"eco_cones: {len(old.cells)} cells and {len(old.registers)} registers in {arguments.old}")
    print(f"eco_cones: {len(new.cells)} cells and {len(new.registers)} registers in {arguments.new}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_cones: the two netlists have different ports")

    # Sort the registers into removed, added and changed
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    changed = []
    for base in sorted(set(old.registers) & set(new.registers)):
        old_cell = old.cells[old.registers[base]]
        new_cell = new.cells[new.registers[base]]
        if cell_base(old_cell["master"]) != cell_base(new_cell["master"]):
            sys.exit(f"eco_cones: register {base} changes from {old_cell['master']} to {new_cell['master']}")
        old_inputs = old.register_inputs(base)
        new_inputs = new.register_inputs(base)
        differing = sorted(pin for pin in new_inputs
                           if pin not in old_inputs or old.signature(old_inputs[pin]) != new.signature(new_inputs[pin]))
        if differing:
            changed.append((base, differing))

    # Collect the new cones
    # Each added register brings every input's cone, and each changed register
    # the cones of the inputs that differ. A cone stops at a gate output whose
    # function the released netlist already has on a net of the same function
    # and leaves: the routed database keeps that net, so it is read from there.
    cone_nets = []
    for base in added:
        cone_nets.extend(new.register_inputs(base).values())
    for base, pins in changed:
        inputs = new.register_inputs(base)
        cone_nets.extend(inputs[pin] for pin in pins)
    with open(arguments.nets) as handle:
        database_nets = set(line.rstrip("\n") for line in handle)
    if not database_nets:
        sys.exit(f"eco_cones: no nets in {arguments.nets}")
    old_functions = {}
    for net in old.driver:
        if old.leaf(net) is None and net in database_nets:
            old_functions.setdefault(old.signature(net), net)
    reused = {}
    for net in new.cone_nets(cone_nets):
        if new.leaf(net) is None and new.signature(net) in old_functions:
            reused[net] = old_functions[new.signature(net)]
    gates = sorted(new.cone(cone_nets, reused))
    print(f"eco_cones: {len(removed)} registers removed, {len(added)} added, {len(changed)} changed, "
          f"{len(gates)} gates in the new cones")

    # Name the leaves that the new cones read
    nets = set()
    for gate in gates:
        nets.update(new.cells[gate]["pins"].values())
    for base in added:
        cell = new.cells[new.registers[base]]
        nets.update(cell["pins"].values())
    for base, pins in changed:
        nets.update(new.register_inputs(base)[pin] for pin in pins)
    leaves = {}
    for net in sorted(nets):
        leaf = new.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
        elif net in reused:
            leaves[net] = "net " + reused[net]
    undriven = [net for net, leaf in leaves.items() if leaf.startswith("undriven")]
    if undriven:
        sys.exit(f"eco_cones: undriven nets in the new cones: {undriven[:10]}")
    for net, leaf in leaves.items():
        if leaf.startswith("register ") and leaf.split()[1] in removed:
            sys.exit(f"eco_cones: the new cones read the removed register {leaf.split()[1]} through {net}")

    # Name the loads of the added registers outside the new cones
    gate_set = set(gates)
    added_loads = {}
    for base in added:
        name = new.registers[base]
        output = [net for pin, net in new.cells[name]["pins"].items() if new.is_output(new.cells[name], pin)]
        loads = []
        for other, cell in new.cells.items():
            if other in gate_set or (register_base(other) in new.registers and
                                     new.registers[register_base(other)] == other and
                                     (register_base(other) in added or register_base(other) in dict(changed))):
                continue
            for pin, net in cell["pins"].items():
                if net in output and not new.is_output(cell, pin):
                    loads.append([other, pin])
        added_loads[base] = loads
    outside = {base: loads for base, loads in added_loads.items() if loads}
    if outside:
        sys.exit(f"eco_cones: added registers drive logic outside the new cones: {outside}")

    # Count the released gates that only the replaced cones read
    replaced_nets = []
    for base in removed:
        replaced_nets.extend(old.register_inputs(base).values())
    for base, pins in changed:
        inputs = old.register_inputs(base)
        replaced_nets.extend(inputs[pin] for pin in pins if pin in inputs)
    replaced = old.cone(replaced_nets, set())
    kept_nets = []
    replaced_registers = set(removed) | {base for base, _ in changed}
    for base in old.registers:
        inputs = old.register_inputs(base)
        changed_pins = dict(changed).get(base, [])
        kept_nets.extend(net for pin, net in inputs.items() if base not in removed and pin not in changed_pins)
    kept_nets.extend(net for net in old.outputs)
    kept_nets.extend(leaf.split(" ", 1)[1] for leaf in leaves.values() if leaf.startswith("net "))
    for cell in old.cells.values():
        if MEMORY.match(cell["master"]):
            kept_nets.extend(net for pin, net in cell["pins"].items() if not old.is_output(cell, pin))
    dead = replaced - old.cone(kept_nets, set())
    touched = set()
    for gate in gates:
        touched.update(new.cells[gate]["pins"].values())
    for base in added:
        touched.update(new.cells[new.registers[base]]["pins"].values())
    touched = {net for net in touched if not net.startswith("1'")}
    print(f"eco_cones: {len(dead)} released gates are read only by the replaced cones, {len(touched)} nets touch the new cones")

    # Write the difference
    result = {
        "summary": {"registers_removed": len(removed), "registers_added": len(added), "registers_changed": len(changed),
                    "gates_added": len(gates), "gates_dead": len(dead), "nets_touched": len(touched)},
        "old": arguments.old,
        "new": arguments.new,
        "removed": [{"register": base, "instance": old.registers[base],
                     "master": old.cells[old.registers[base]]["master"]} for base in removed],
        "added": [{"register": base, "instance": new.registers[base], "master": new.cells[new.registers[base]]["master"],
                   "pins": new.cells[new.registers[base]]["pins"]} for base in added],
        "changed": [{"register": base, "instance": new.registers[base], "old_instance": old.registers[base],
                     "master": new.cells[new.registers[base]]["master"], "pins": {pin: new.register_inputs(base)[pin] for pin in pins}}
                    for base, pins in changed],
        "gates": [{"name": gate, "master": new.cells[gate]["master"], "pins": new.cells[gate]["pins"]} for gate in gates],
        "leaves": leaves,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    for entry in result["removed"]:
        print(f"removed  {entry['register']}")
    for entry in result["added"]:
        print(f"added    {entry['register']}")
    for entry in result["changed"]:
        print(f"changed  {entry['register']} ({', '.join(entry['pins'])})")
    print(f"eco_cones: wrote {arguments.out}")


if __name__ == "__main__":
    main()
