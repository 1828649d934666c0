"""List the patches of the routed nets in a DEF file.

The detailed router adds small rectangles to a net's wiring, such as the
metal that brings a via's landing up to the minimum area. DEF writes each as
RECT ( dx1 dy1 dx2 dy2 ) after a routing point, relative to that point, on
the layer of the path. OpenDB's path iterator, which the ECO stages use to
copy a held net's wires into special wires, does not return these patches,
so the router did not see them. This script writes one line a patch, with
the net's name as the DEF spells it, the layer and the rectangle in database
units: NET LAYER X0 Y0 X1 Y1.

The routing ends at the first property after it (+ USE, + SOURCE and the
like). A RECT that follows a via, or any word that the parser does not know,
stops the script, since the layer of the patch would then be a guess.

Usage: def_patches.py --def ROUTED.def --out PATCHES.txt
"""

import argparse
import re
import sys

from rerouted_nets import read_nets

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
VIA_NAME = re.compile(r"[A-Za-z_][\w\[\]\.\-/$]*")


def net_patches(name, text):
    """Return the patches of one net's routing text as (layer, x0, y0, x1, y1)."""
    patches = []
    position = 0
    layer = None
    point = None
    after_via = False
    expect_layer = False
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        rest = text[position:]
        if rest.startswith(";"):
            break
        rect = RECT.match(rest)
        if rect:
            if layer is None or point is None:
                raise ValueError(f"net {name}: RECT with no routing point before it")
            if after_via:
                raise ValueError(f"net {name}: RECT after a via at {point}, its layer is not known")
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            patches.append((layer, point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                            point[0] + max(dx0, dx1), point[1] + max(dy0, dy1)))
            position += rect.end()
            continue
        match = POINT.match(rest)
        if match:
            if expect_layer:
                raise ValueError(f"net {name}: point before the layer of a path")
            x, y = match.group(1), match.group(2)
            if point is None and (x == "*" or y == "*"):
                raise ValueError(f"net {name}: first point of a path uses '*'")
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            after_via = False
            position += match.end()
            continue
        word = rest.split(None, 1)[0]
        if word == "+":
            following = rest[1:].split(None, 1)
            if not following or following[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            position += 1
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                expect_layer = True
                point = None
                after_via = False
            position += len(word)
            continue
        if word in ("MASK", "TAPERRULE", "STYLE"):
            parts = rest.split(None, 2)
            if len(parts) < 2:
                raise ValueError(f"net {name}: {word} with no value")
            position += len(parts[0])
            position += rest[len(parts[0]):].index(parts[1]) + len(parts[1])
            continue
        if word in ("TAPER", "VIRTUAL"):
            position += len(word)
            continue
        if expect_layer:
            layer = word
            expect_layer = False
            position += len(word)
            continue
        if VIA_NAME.fullmatch(word) and point is not None:
            after_via = True
            position += len(word)
            continue
        raise ValueError(f"net {name}: unparsed routing word {word!r}")
    return patches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets = read_nets(args.def_path)
    count = 0
    with open(args.out, "w") as handle:
        for name, text in nets.items():
            if not text:
                continue
            for layer, x0, y0, x1, y1 in net_patches(name, text):
                handle.write(f"{name} {layer} {x0} {y0} {x1} {y1}\n")
                count += 1
    print(f"def_patches: {len(nets)} nets, {count} patches")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"def_patches: {error}", file=sys.stderr)
        sys.exit(1)
