#!/usr/bin/env python3
"""Virus activity as SAIF"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the power run's switching activity as a SAIF file.")
parser.add_argument("--activity", required=True, help="the power run's activity file (toggle rate and duty per pin)")
parser.add_argument("--window-ns", type=float, required=True, help="length of the virus window")
parser.add_argument("--design", default="sge")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read each pin's toggle rate (per second) and share of time high
line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ports = {}
cells = {}
with open(arguments.activity) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line:
            continue
        # The file ends with the loop that applies the table
        if line.startswith("foreach") and (ports or cells):
            break
        match = line_format.match(line)
        if not match:
            sys.exit("activity_saif: line %d not understood: %s" % (number, line[:80]))
        name = match.group(1).replace("\\", "")
        rate, duty = float(match.group(2)), float(match.group(3))
        cell, dot, pin = name.rpartition(".")
        if dot:
            cells.setdefault(cell, []).append((pin, rate, duty))
        else:
            ports[name] = (rate, duty)
if not ports or not cells:
    sys.exit("activity_saif: %s holds no port or no cell pin" % arguments.activity)

# Write the counts over the window, in picoseconds
duration = int(round(arguments.window_ns * 1000))


def counts(rate, duty):
    high = int(round(min(max(duty, 0.0), 1.0) * duration))
    toggles = int(round(rate * arguments.window_ns * 1e-9))
    return "(T0 %d) (T1 %d) (TC %d)" % (duration - high, high, toggles)


def quoted(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


with open(arguments.out, "w") as out:
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"%s\")\n" % arguments.design)
    out.write("(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION %d)\n" % duration)
    # OpenSTA reads a pin's counts from a NET entry in its instance
    out.write("(INSTANCE %s\n  (NET\n" % arguments.design)
    for name in sorted(ports):
        out.write("    (%s %s)\n" % (quoted(name), counts(*ports[name])))
    out.write("  )\n")
    for cell in sorted(cells):
        out.write("  (INSTANCE %s\n    (NET\n" % quoted(cell))
        for pin, rate, duty in cells[cell]:
            out.write("      (%s %s)\n" % (pin, counts(rate, duty)))
        out.write("    )\n  )\n")
    out.write(")\n)\n")
print("activity_saif: %d ports and %d cells over %.1f ns written to %s" % (len(ports), len(cells), arguments.window_ns, arguments.out))
