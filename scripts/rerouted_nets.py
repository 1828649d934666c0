"""List the nets whose routing differs between two DEF files.

The functional ECO routes with the detailed router's incremental mode, which
may move the wires of nets that the stage did not destroy. This script
compares the routing of every signal net in the start's DEF with the
result's and writes the names of the nets whose wires differ, that are new,
or that have wires in only one of the two files. A net that is in the start
and not in the result is left out, since it has no wires to check.

Usage: rerouted_nets.py --start START.def --result RESULT.def --out NETS.txt
"""

import argparse
import re
import sys


def read_nets(path):
    """Return a dict of net name to its routing text, whitespace normalised."""
    nets = {}
    in_nets = False
    current = None
    parts = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if re.match(r"^NETS \d+ ;$", stripped):
                    in_nets = True
                continue
            if stripped == "END NETS":
                break
            if current is None:
                match = re.match(r"^- (\S+)", stripped)
                if not match:
                    if stripped:
                        raise ValueError(f"{path}: unparsed line in NETS: {stripped}")
                    continue
                current = match.group(1)
                parts = [stripped[match.end():]]
            else:
                parts.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(parts)
                routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
                nets[current] = " ".join(text[routed.start():].split()) if routed else ""
                current = None
    if not in_nets:
        raise ValueError(f"{path}: no NETS section")
    if current is not None:
        raise ValueError(f"{path}: NETS section ends inside net {current}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = read_nets(args.start)
    result = read_nets(args.result)
    changed = sorted(name for name, text in result.items()
                     if start.get(name, "") != text and (text or start.get(name, "")))
    with open(args.out, "w") as handle:
        for name in changed:
            handle.write(name + "\n")
    print(f"rerouted_nets: {len(start)} nets in the start, {len(result)} in the result, "
          f"{len(changed)} with routing that differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
