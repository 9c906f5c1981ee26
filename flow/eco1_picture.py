#!/usr/bin/env python3
# ===========================================================================
# eco1_picture.py - placement around the ECO's new cells, as a PNG
# ===========================================================================

import argparse
import re
import struct
import zlib

COLOURS = {"new": (220, 40, 40), "cell": (150, 150, 160), "fill": (45, 45, 55), "block": (60, 90, 200)}


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    found = []
    inside = False
    units = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = inside and re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            found.append((match.group(1), match.group(2), int(match.group(3)) / units,
                          int(match.group(4)) / units, match.group(5)))
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--margin", type=float, default=15.0)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = components(args.def_path)
    new = [cell for cell in cells if cell[0].startswith(args.prefix)]
    if not new:
        raise SystemExit("eco1_picture: no cell starts with %s" % args.prefix)

    # area around the new cells
    left = min(cell[2] for cell in new) - args.margin
    bottom = min(cell[3] for cell in new) - args.margin
    right = max(cell[2] + sizes[cell[1]][0] for cell in new) + args.margin
    top = max(cell[3] + sizes[cell[1]][1] for cell in new) + args.margin
    scale = args.width / (right - left)
    height = int((top - bottom) * scale) + 1
    pixels = bytearray(args.width * height * 3)

    def kind(cell):
        if cell[0].startswith(args.prefix):
            return "new"
        if cell[1].startswith("sg13g2_fill") or cell[1].startswith("sg13g2_decap"):
            return "fill"
        if not cell[1].startswith("sg13g2_"):
            return "block"
        return "cell"

    # new cells last, so that they are drawn on top
    for cell in sorted(cells, key=lambda cell: kind(cell) == "new"):
        size = sizes.get(cell[1])
        if size is None or cell[2] > right or cell[3] > top or cell[2] + size[0] < left or cell[3] + size[1] < bottom:
            continue
        if cell[4] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        colour = COLOURS[kind(cell)]
        x0 = max(0, int((cell[2] - left) * scale) + 1)
        x1 = min(args.width, int((cell[2] + size[0] - left) * scale))
        y0 = max(0, int((top - cell[3] - size[1]) * scale) + 1)
        y1 = min(height, int((top - cell[3]) * scale))
        for y in range(y0, y1):
            for x in range(x0, x1):
                pixels[(y * args.width + x) * 3:(y * args.width + x) * 3 + 3] = bytes(colour)
    write_png(args.output, args.width, height, pixels)
    print("eco1_picture: %d new cells in %.0f x %.0f um, %s" % (len(new), right - left, top - bottom, args.output))


if __name__ == "__main__":
    main()
