#!/usr/bin/env python3
# ===========================================================================
# eco2_picture.py - used spares and their new wires, as a PNG
# ===========================================================================

import argparse
import re
import struct
import zlib

import spare_check

COLOURS = {"back": (20, 20, 28), "macro": (55, 75, 150), "spare": (110, 110, 120),
           "term": (230, 60, 50), "port": (240, 170, 40), "used": (255, 255, 255)}


def stop(text):
    raise SystemExit("eco2_picture.py: " + text)


def read_changes(path):
    used = set()
    term_nets = set()
    port_nets = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("cell", "split"):
            used.add(fields[3])
        elif fields[0] == "inner":
            term_nets.add(fields[2])
        elif fields[0] == "port":
            port_nets.add(fields[2])
    if not used or not term_nets:
        stop("%s lists no used spare or no new net" % path)
    return used, term_nets, port_nets


def read_wires(path, nets_wanted):
    """Wire segments in um of the wanted nets of a routed DEF."""
    text = spare_check.read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    segments = {}
    for statement in text[start:end].split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in nets_wanted:
            continue
        lines = []
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    lines.append((previous, (x, y)))
                    previous = (x, y)
                elif x != "*" and y != "*":
                    previous = (int(x) / units, int(y) / units)
        segments[name.group(1)] = lines
    missing = sorted(nets_wanted - set(segments))
    if missing:
        stop("no routing found for %s" % ", ".join(missing[:4]))
    return segments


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
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    used, term_nets, port_nets = read_changes(args.changes)
    macros = spare_check.read_lefs(args.lef)
    units, die, placed = spare_check.read_def(args.def_path)
    die = [value / units for value in die]
    components = [(name, master, x / units, y / units, orientation)
                  for name, master, x, y, orientation in placed]
    segments = read_wires(args.def_path, term_nets | port_nets)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(bytes(COLOURS["back"]) * (args.width * height))

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width - 1, int((x1 - die[0]) * scale))
        low = max(0, int((die[3] - y1) * scale))
        high = min(height - 1, int((die[3] - y0) * scale))
        for y in range(low, high + 1):
            for x in range(left, right + 1):
                pixels[(y * args.width + x) * 3:(y * args.width + x) * 3 + 3] = bytes(colour)

    # macros, then every spare as a dot
    for name, master, x, y, orientation in components:
        if master.startswith("RM_") and master in macros:
            width, depth = macros[master]["width"], macros[master]["height"]
            if orientation in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            box(x, y, x + width, y + depth, COLOURS["macro"])
    for name, master, x, y, orientation in components:
        if name.startswith("spare_") and not master.startswith("sg13g2_tie") and name not in used:
            box(x, y, x + 1.0, y + 1.0, COLOURS["spare"])

    # wires of the register outputs that the term reads, then the term's own
    for nets, colour in ((port_nets, COLOURS["port"]), (term_nets, COLOURS["term"])):
        for net in sorted(nets):
            for (x0, y0), (x1, y1) in segments[net]:
                box(min(x0, x1) - 0.8, min(y0, y1) - 0.8, max(x0, x1) + 0.8, max(y0, y1) + 0.8, colour)

    # used spares on top, enlarged to be seen
    found = 0
    for name, master, x, y, orientation in components:
        if name in used:
            box(x - 5.0, y - 5.0, x + 8.0, y + 8.0, COLOURS["used"])
            found += 1
    if found != len(used):
        stop("%d of %d used spares found in the DEF" % (found, len(used)))

    write_png(args.output, args.width, height, pixels)
    print("eco2_picture.py: %d used spares, %d new nets, %d register nets, %s" %
          (found, len(term_nets), len(port_nets), args.output))


if __name__ == "__main__":
    main()
