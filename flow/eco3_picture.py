#!/usr/bin/env python3
# ===========================================================================
# eco3_picture.py - ECO layout with its changed cells, as a PNG
# ===========================================================================

import argparse

import gate_picture
import spare_check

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

    canvas = gate_picture.Canvas(args.def_path, args.lef, args.width)
    units, placed, box = canvas.units, canvas.placed, canvas.box
    start_units, start_die, start_placed = spare_check.read_def(args.start)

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

    gate_picture.write_png(args.output, args.width, canvas.height, canvas.pixels)
    gate_picture.add_legend(args.output, args.width, canvas.height,
                            [(colour, "%s %d" % (label, counts[kind])) for kind, colour, label in KINDS])
    print("eco3_picture.py: " + ", ".join("%s %d" % (kind, counts[kind]) for kind, colour, label in KINDS))


if __name__ == "__main__":
    main()
