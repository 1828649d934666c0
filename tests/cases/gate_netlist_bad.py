"""Bad gate netlists for the reset and scan checks"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "gate"))

from gatesim import GateSimError, Netlist  # noqa: E402


def connect(netlist, edits, instance, pin, net):
    """Record a new net for one pin of an instance."""
    text = edits.get(instance.name, netlist.text[instance.start:instance.end])
    text, count = re.subn(rf"\.{pin}\(((?:\\\S+ )|[^()]*?)\)", lambda _: f".{pin}({net})", text)
    if count != 1:
        raise GateSimError(f"{instance.name} has no pin {pin}")
    edits[instance.name] = text


# Feed the flop behind a port from its own output, so it never leaves x
def unreset(netlist, edits, port):
    flop, pin, _ = netlist.source(port)
    if flop is None or "D" not in flop.pins:
        raise GateSimError(f"no flop drives {port}")
    connect(netlist, edits, flop, "D", flop.pins[pin])
    print(f"{port}: flop {flop.name} now takes its own {pin}")


# Swap two neighbouring flops in the middle of a chain
def swap(netlist, edits, chain):
    middle = len(chain["flops"]) // 2
    first, second, after = (netlist.instances[name] for name in chain["flops"][middle:middle + 3])
    from_before, from_first, from_second = first.pins["SI"], second.pins["SI"], after.pins["SI"]
    connect(netlist, edits, second, "SI", from_before)
    connect(netlist, edits, first, "SI", from_second)
    connect(netlist, edits, after, "SI", from_first)
    print(f"chain {chain['chain']}: {second.name} now comes before {first.name}")


# Tie one link of a chain low
def cut(netlist, edits, chain):
    flop = netlist.instances[chain["flops"][len(chain["flops"]) // 2]]
    connect(netlist, edits, flop, "SI", "1'b0")
    print(f"chain {chain['chain']}: {flop.name}/SI tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path)
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--unreset", metavar="PORT")
    damage.add_argument("--swap-scan", type=int, metavar="CHAIN")
    damage.add_argument("--cut-scan", type=int, metavar="CHAIN")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    edits = {}
    if arguments.unreset:
        unreset(netlist, edits, arguments.unreset)
    else:
        index = arguments.cut_scan if arguments.swap_scan is None else arguments.swap_scan
        chain = json.loads(arguments.chains.read_text())["chains"][index]
        (swap if arguments.swap_scan is not None else cut)(netlist, edits, chain)

    # Write the netlist with the changed instances
    text = netlist.text
    for name in sorted(edits, key=lambda name: netlist.instances[name].start, reverse=True):
        instance = netlist.instances[name]
        text = text[:instance.start] + edits[name] + text[instance.end:]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
