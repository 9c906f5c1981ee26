#!/usr/bin/env python3
# ===========================================================================
# gate_picture.py - routed layout with its clock gates, as a PNG
# ===========================================================================

import argparse
import struct
import subprocess
import zlib

import spare_check

BACK = (20, 20, 28)
MACRO = (55, 75, 150)
CELL = (70, 70, 78)
KEEPOUT = (40, 80, 90)

# gate colour by unit, the first match of the instance name, with the
# unit's name in the legend
UNITS = [
    ("u_compress.", (240, 80, 60)),
    ("u_restore.", (250, 200, 40)),
    ("g_gearbox[", (80, 220, 90)),
    ("u_store.", (240, 140, 220)),
    ("u_sched.", (90, 200, 250)),
    ("u_reorder.", (255, 255, 255)),
    ("u_regs.", (200, 120, 255)),
    ("g_deframer[", (160, 160, 60)),
    ("u_reseq.", (250, 150, 70)),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


# The routed layout drawn small: cells as dots and macros over them, with
# a box() to draw further shapes in um
class Canvas:
    def __init__(self, def_path, lefs, width):
        macros = spare_check.read_lefs(lefs)
        self.units, die, self.placed = spare_check.read_def(def_path)
        self.die = [value / self.units for value in die]
        self.width = width
        self.scale = width / (self.die[2] - self.die[0])
        self.height = int((self.die[3] - self.die[1]) * self.scale) + 1
        self.pixels = bytearray(bytes(BACK) * (width * self.height))
        units = self.units
        for name, master, x, y, orientation in self.placed:
            if not master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap")):
                self.box(x / units, y / units, x / units + 1.0, y / units + 1.0, CELL)
        for name, master, x, y, orientation in self.placed:
            if master.startswith("RM_") and master in macros:
                width, depth = macros[master]["width"], macros[master]["height"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, depth = depth, width
                self.box(x / units, y / units, x / units + width, y / units + depth, MACRO)

    def box(self, x0, y0, x1, y1, colour):
        left = max(0, int((x0 - self.die[0]) * self.scale))
        right = min(self.width - 1, int((x1 - self.die[0]) * self.scale))
        low = max(0, int((self.die[3] - y1) * self.scale))
        high = min(self.height - 1, int((self.die[3] - y0) * self.scale))
        for y in range(low, high + 1):
            for x in range(left, right + 1):
                self.pixels[(y * self.width + x) * 3:(y * self.width + x) * 3 + 3] = bytes(colour)


# Legend strip below a picture, written by ImageMagick: a swatch and a
# label for each entry, in rows of five
def add_legend(path, width, height, entries):
    row_height = 20
    rows = (len(entries) + 4) // 5
    column_width = width // 5
    command = ["convert", path, "-background", "#%02x%02x%02x" % BACK, "-gravity", "south",
               "-splice", "0x%d" % (rows * row_height + 6), "-gravity", "northwest",
               "-font", "DejaVu-Sans", "-pointsize", "12"]
    for index, (colour, label) in enumerate(entries):
        left = 6 + (index % 5) * column_width
        top = height + 5 + (index // 5) * row_height
        command += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw",
                    "rectangle %d,%d %d,%d" % (left, top + 3, left + 11, top + 14),
                    "-fill", "white", "-annotate", "+%d+%d" % (left + 16, top + 1), label]
    # no date or time chunks, so that the same layout gives the same file
    command += ["-define", "png:exclude-chunks=date,time", path]
    subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gate", default="sg13g2_slgcp_1", help="master of the clock gates")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    canvas = Canvas(args.def_path, args.lef, args.width)
    units, placed, box = canvas.units, canvas.placed, canvas.box

    # every clock gate, enlarged to be seen
    counts = {}
    for name, master, x, y, orientation in placed:
        if master != args.gate:
            continue
        name = name.replace("\\", "")
        colour = next((colour for prefix, colour in UNITS if name.startswith(prefix)), None)
        if colour is None:
            raise SystemExit("gate_picture.py: clock gate %s of no known unit" % name)
        box(x / units - 6.0, y / units - 6.0, x / units + 12.0, y / units + 12.0, colour)
        unit = next(prefix for prefix, colour in UNITS if name.startswith(prefix))
        counts[unit] = counts.get(unit, 0) + 1
    if not counts:
        raise SystemExit("gate_picture.py: no %s in %s" % (args.gate, args.def_path))

    write_png(args.output, args.width, canvas.height, canvas.pixels)

    add_legend(args.output, args.width, canvas.height,
               [(colour, "%s %d" % (prefix.rstrip(".["), counts[prefix])) for prefix, colour in UNITS if prefix in counts])
    print("gate_picture.py: %d clock gates (%s), %s" % (
        sum(counts.values()), ", ".join("%s %d" % (unit.rstrip(".["), count)
                                         for unit, count in sorted(counts.items())), args.output))


if __name__ == "__main__":
    main()
