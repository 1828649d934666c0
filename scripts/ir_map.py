"""Picture of the static drop of one rail"""

import argparse
import pathlib
import struct
import sys
import tomllib
import zlib

from ir_hotspots import read_drops, supply_volts

# Colours from no drop to the limit, and for places over it and without cells
SCALE = [(40, 60, 160), (40, 150, 200), (60, 180, 90), (230, 210, 60), (220, 60, 40)]
OVER = (255, 255, 255)
EMPTY = (90, 90, 90)


def colour(share):
    if share > 1.0:
        return OVER
    position = share * (len(SCALE) - 1)
    index = min(int(position), len(SCALE) - 2)
    fraction = position - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * fraction) for a, b in zip(low, high))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the ir folder of a sign-off run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    scale = parser.add_mutually_exclusive_group(required=True)
    scale.add_argument("--limits", type=pathlib.Path, help="the level's limits file, whose IR limit ends the scale")
    scale.add_argument("--scale-pct", type=float, help="drop in % of the supply that ends the scale")
    parser.add_argument("--die", type=float, nargs=2, default=None, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; the places' extent when not given")
    parser.add_argument("--width", type=int, default=320, help="picture width in pixels")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # Read the limit and the rail
    if arguments.limits:
        with open(arguments.limits, "rb") as stream:
            limit_pct = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    else:
        limit_pct = arguments.scale_pct
    supply = supply_volts(arguments.ir)
    limit = supply * limit_pct / 100
    places = read_drops(arguments.ir / f"{arguments.net}.voltage.csv", supply, arguments.net == "VDD")

    # Keep the worst drop in each pixel
    if arguments.die:
        die_width, die_height = arguments.die
    else:
        die_width = max(place[1] for place in places)
        die_height = max(place[2] for place in places)
    scale = arguments.width / die_width
    width = arguments.width
    height = max(1, round(die_height * scale))
    worst = {}
    for drop, x, y, _ in places:
        key = (min(width - 1, int(x * scale)), min(height - 1, int((die_height - y) * scale)))
        worst[key] = max(worst.get(key, 0.0), drop)

    # Spread each pixel to its neighbours, so that rows of cells read as areas
    filled = dict(worst)
    for (column, row), drop in worst.items():
        for other in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
            if other not in worst and 0 <= other[0] < width and 0 <= other[1] < height:
                filled[other] = max(filled.get(other, 0.0), drop)
    pixels = [colour(filled[(column, row)] / limit) if (column, row) in filled else EMPTY
              for row in range(height) for column in range(width)]
    write_png(arguments.out, pixels, width, height)
    over = sum(1 for drop, *_ in places if drop > limit)
    print(f"ir_map: {arguments.net}, worst {max(places)[0] * 1000:.2f} mV against {limit * 1000:.2f} mV, "
          f"{over} places over it, wrote {arguments.out} ({width} x {height})")
    sys.exit(0)


if __name__ == "__main__":
    main()
