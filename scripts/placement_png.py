#!/usr/bin/env python3
"""Draw the placement of a placed or routed nextpnr-ecp5 netlist as a small indexed PNG, one colour per unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Units by the instance path at the start of a cell name, in the order they are tried.
UNITS = [
    ("link receiver", r"link\[\d\]\.receiver\.", (230, 159, 0)),
    ("row parser", r"link\[\d\]\.parser\.", (86, 180, 233)),
    ("expression unit", r"link\[\d\]\.expression\.", (0, 158, 115)),
    ("aggregation lane", r"link\[\d\]\.aggregation\.", (213, 94, 0)),
    ("spill, drain and SDRAM", r"(spill|drain|memory)\.", (204, 121, 167)),
    ("Ethernet port", r"ethernet\.", (240, 228, 66)),
    ("control", r"(registers|scans|resets)\.", (0, 114, 178)),
    ("other", r"", (255, 255, 255)),
]
EMPTY = (40, 40, 40)
SCALE = 5


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, width, height, palette, pixels):
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        raw.extend(row)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write, placed or routed")
    parser.add_argument("png", help="picture to write")
    arguments = parser.parse_args()

    with open(arguments.routed, encoding="utf-8") as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("placement_png: expected one top module, found %d" % len(tops), file=sys.stderr)
        return 2

    patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(UNITS)]
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = next(index for index, pattern in patterns if pattern.match(name))
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed += 1
    if not placed:
        print("placement_png: no placed cell in %s" % arguments.routed, file=sys.stderr)
        return 2

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    palette = [EMPTY] + [colour for _, _, colour in UNITS]
    pixels = []
    for y in range(rows):
        line = bytearray()
        for x in range(columns):
            counts = tiles.get((x, y))
            index = counts.most_common(1)[0][0] + 1 if counts else 0
            line.extend([index] * SCALE)
        for _ in range(SCALE):
            pixels.append(line)
    write_png(arguments.png, columns * SCALE, rows * SCALE, palette, pixels)

    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    for index, (label, _, colour) in enumerate(UNITS):
        print("%-24s #%02x%02x%02x %7d cells" % (label, colour[0], colour[1], colour[2], totals[index]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
