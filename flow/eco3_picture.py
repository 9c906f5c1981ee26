#!/usr/bin/env python3
# ===========================================================================
# eco3_picture.py - ECO layout with its changed cells, as a PNG
# ===========================================================================

import argparse

import gate_picture
import spare_check

MACRO = (55, 75, 150)
CELL = (70, 70, 78)
KINDS = [
    ("removed", (150, 60, 60), "removed"),
    ("new", (90, 200, 250), "buffers and ties"),
    ("added", (250, 200, 40), "new gates"),
    ("spare", (255, 255, 255), "spare gates"),
    ("register", (80, 220, 90), "new registers"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO")
    parser.add_argument("--start", required=True, help="routed DEF of the release")
    parser.add_argument("--changes", required=True, help="changes.tsv of the ECO stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # cells of each kind by instance name
    kind_of = {}
    for line in open(args.changes):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("added", "spare"):
            kind_of[fields[3]] = fields[0]
        elif fields[0] == "register":
            kind_of[fields[1]] = "register"
        elif fields[0] == "new":
            kind_of.setdefault(fields[1], "new")
        elif fields[0] == "removed":
            kind_of[fields[1]] = "removed"
    if not kind_of:
        raise SystemExit("eco3_picture.py: no change in %s" % args.changes)

    macros = spare_check.read_lefs(args.lef)
    units, die, placed = spare_check.read_def(args.def_path)
    start_units, start_die, start_placed = spare_check.read_def(args.start)
    die = [value / units for value in die]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(bytes(gate_picture.BACK) * (args.width * height))

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width - 1, int((x1 - die[0]) * scale))
        low = max(0, int((die[3] - y1) * scale))
        high = min(height - 1, int((die[3] - y0) * scale))
        for y in range(low, high + 1):
            for x in range(left, right + 1):
                pixels[(y * args.width + x) * 3:(y * args.width + x) * 3 + 3] = bytes(colour)

    for name, master, x, y, orientation in placed:
        if not master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap")):
            box(x / units, y / units, x / units + 1.0, y / units + 1.0, CELL)
    for name, master, x, y, orientation in placed:
        if master.startswith("RM_") and master in macros:
            width, depth = macros[master]["width"], macros[master]["height"]
            if orientation in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            box(x / units, y / units, x / units + width, y / units + depth, MACRO)

    # changed cells, enlarged to be seen, in the order of the legend
    counts = dict((kind, 0) for kind, colour, label in KINDS)
    for kind, colour, label in KINDS:
        cells = start_placed if kind == "removed" else placed
        cell_units = start_units if kind == "removed" else units
        for name, master, x, y, orientation in cells:
            if kind_of.get(name.replace("\\", "")) == kind:
                box(x / cell_units - 2.0, y / cell_units - 2.0, x / cell_units + 4.0, y / cell_units + 4.0, colour)
                counts[kind] += 1
    if not any(counts.values()):
        raise SystemExit("eco3_picture.py: no changed cell found in %s" % args.def_path)

    gate_picture.write_png(args.output, args.width, height, pixels)
    gate_picture.add_legend(args.output, args.width, height,
                            [(colour, "%s %d" % (label, counts[kind])) for kind, colour, label in KINDS])
    print("eco3_picture.py: " + ", ".join("%s %d" % (kind, counts[kind]) for kind, colour, label in KINDS))


if __name__ == "__main__":
    main()
