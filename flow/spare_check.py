#!/usr/bin/env python3
# ===========================================================================
# spare_check.py - spare cells of a layout by kind and reach
# ===========================================================================

import argparse
import functools
import math
import re
import sys

SPARE_PREFIX = "spare_"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
TURNED = ("E", "W", "FE", "FW")
SHOWN = 4
TIE_NET = re.compile(r"^spare_\d+_tie_\d+_net$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")


def stop(text):
    sys.exit("spare_check.py: " + text)


# Kept, because a DEF is parsed for its components and again for its nets.
@functools.lru_cache(maxsize=2)
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop("cannot read %s: %s" % (path, error.strerror))


def listed(names):
    names = list(names)
    more = " and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# ===========================================================================
# Inputs
# ===========================================================================

def read_table(path):
    """Kinds of spare cell in table order, each with its master, cluster
    share, count and reach in um."""
    kinds = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            kind, master, per_cluster, count, reach = line.split()
            entry = {"kind": kind, "master": master, "per_cluster": int(per_cluster),
                     "count": int(count), "reach": float(reach)}
        except ValueError:
            stop("%s line %d: cannot parse: %s" % (path, number, line.strip()))
        if entry["per_cluster"] < 0 or entry["count"] < 0 or not entry["reach"] > 0:
            stop("%s line %d: negative number or no reach" % (path, number))
        if master in TIE_MASTERS or master.startswith(FILL_PREFIXES):
            stop("%s line %d: %s cannot be a spare" % (path, number, master))
        for other in kinds:
            if kind == other["kind"] or master == other["master"]:
                stop("%s line %d: second line of kind %s or master %s" % (path, number, kind, master))
        kinds.append(entry)
    if not kinds:
        stop("%s holds no kinds" % path)
    return kinds


def read_lefs(paths):
    """Class and size in um of every macro of the LEF files."""
    macros = {}
    for path in paths:
        name = None
        section = None
        skipping = False
        for line in read_text(path).splitlines():
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            word = fields[0]

            # property definitions name the MACRO object as well
            if skipping:
                skipping = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if name is None:
                if word == "PROPERTYDEFINITIONS":
                    skipping = True
                elif word == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    macro = {"class": None, "width": None, "height": None}
                continue

            # pins and obstructions hold statements of their own
            if section is not None:
                if word == "END" and (fields[1:2] == [section] or section == "OBS"):
                    section = None
                continue
            if word == "PIN" and len(fields) > 1:
                section = fields[1]
            elif word == "OBS":
                section = "OBS"
            elif word == "CLASS" and len(fields) > 1 and macro["class"] is None:
                macro["class"] = fields[1]
            elif word == "SIZE" and len(fields) > 3:
                try:
                    macro["width"], macro["height"] = float(fields[1]), float(fields[3])
                except ValueError:
                    stop("%s: cannot parse the size of %s: %s" % (path, name, line.strip()))
            elif word == "END" and fields[1:2] == [name]:
                macros[name] = macro
                name = None
        if name is not None:
            stop("%s ends inside macro %s" % (path, name))
    return macros


def read_def(path):
    """Units, die box and components (name, master, x, y, orientation) of
    a DEF, with locations in database units."""
    text = read_text(path)

    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not found:
        stop("%s has no UNITS DISTANCE MICRONS" % path)
    units = int(found.group(1))

    found = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1)) if found else []
    if len(points) < 2:
        stop("%s has no DIEAREA" % path)
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))

    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", found.end()) if found else -1
    if end < 0:
        stop("%s has no COMPONENTS section" % path)
    declared = int(found.group(1))

    components = []
    unplaced = []
    for statement in text[found.end():end].split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            stop("%s: cannot parse component: %s" % (path, " ".join(fields[:8])))
        placement = PLACEMENT.search(statement)
        if placement is None:
            unplaced.append(fields[1])
            continue
        components.append((fields[1], fields[2], int(placement.group(2)),
                           int(placement.group(3)), placement.group(4)))

    if not components and not unplaced:
        stop("%s holds no components" % path)
    if len(components) + len(unplaced) != declared:
        stop("%s declares %d components and holds %d" % (path, declared, len(components) + len(unplaced)))
    if unplaced:
        stop("%s: %d components are not placed: %s" % (path, len(unplaced), listed(unplaced)))

    return units, die, components


def read_used(path):
    """Names of the spares that a net other than their cluster's ties
    joins, which are in use."""
    text = read_text(path)
    found = re.search(r"^\s*NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("END NETS", found.end()) if found else -1
    if end < 0:
        stop("%s has no NETS section" % path)
    used = set()
    for statement in text[found.end():end].split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 2:
            stop("%s: cannot parse net: %s" % (path, " ".join(fields[:8])))
        if TIE_NET.match(fields[1]):
            continue
        for instance in CONNECTION.findall(statement.split("+")[0]):
            if instance.startswith(SPARE_PREFIX):
                used.add(instance)
    return used


# ===========================================================================
# Classes of component
# ===========================================================================

def classify(components, macros, kinds, units):
    """Spares by kind, other spare_ cells, reached cells and the totals of
    each group. Cells carry their centre in um."""
    missing = sorted({master for _, master, _, _, _ in components if master not in macros})
    if missing:
        stop("no LEF defines %s" % listed(missing))
    unsized = sorted({master for _, master, _, _, _ in components
                      if macros[master]["class"] is None or macros[master]["width"] is None})
    if unsized:
        stop("the LEF of %s gives no class or no size" % listed(unsized))

    kind_of = {entry["master"]: entry["kind"] for entry in kinds}
    spares = {entry["kind"]: [] for entry in kinds}
    groups = {"spares": [0, 0.0], "ties": [0, 0.0], "others": [0, 0.0], "cells": [0, 0.0]}
    others = []
    cells = []
    for name, master, x, y, orientation in components:
        macro = macros[master]
        spare = name.startswith(SPARE_PREFIX)
        if not spare and (macro["class"] != "CORE" or master.startswith(FILL_PREFIXES)):
            continue
        width, height = macro["width"], macro["height"]
        if orientation in TURNED:
            width, height = height, width
        cell = (x / units + width / 2, y / units + height / 2, name, master)
        area = macro["width"] * macro["height"]

        if not spare:
            group = "cells"
            cells.append(cell)
        elif master in TIE_MASTERS:
            group = "ties"
        elif master in kind_of:
            group = "spares"
            spares[kind_of[master]].append(cell)
        else:
            group = "others"
            others.append(cell)
        groups[group][0] += 1
        groups[group][1] += area

    empty = [kind for kind, placed in spares.items() if not placed]
    if empty:
        stop("no spare of kind %s" % listed(empty))
    if not cells:
        stop("no standard cells besides spares, ties, fill and decap")
    return spares, others, cells, groups


# ===========================================================================
# Reach
# ===========================================================================

class SpareGrid:
    """Spares of one kind in square buckets over the die, for the nearest
    spare to a point by Manhattan distance."""

    def __init__(self, spares, die):
        self.left, self.bottom = die[0], die[1]
        width = max(die[2] - die[0], 1.0)
        height = max(die[3] - die[1], 1.0)

        # about one cluster of spares to a bucket
        self.size = max(math.sqrt(width * height / len(spares)), 1.0)
        self.columns = int(width / self.size) + 1
        self.rows = int(height / self.size) + 1
        self.buckets = [[] for _ in range(self.columns * self.rows)]
        for spare in spares:
            column, row = self.bucket(spare[0], spare[1])
            self.buckets[row * self.columns + column].append(spare)

    def bucket(self, x, y):
        column = min(max(int((x - self.left) / self.size), 0), self.columns - 1)
        row = min(max(int((y - self.bottom) / self.size), 0), self.rows - 1)
        return column, row

    def nearest(self, x, y):
        column, row = self.bucket(x, y)
        best = math.inf
        best_spare = None
        ring = 0
        while True:
            # Buckets of this ring and beyond lie outside the square of the
            # inner rings, so no spare there is nearer than its edge.
            if ring > 0:
                edge = min(x - (self.left + (column - ring + 1) * self.size),
                           self.left + (column + ring) * self.size - x,
                           y - (self.bottom + (row - ring + 1) * self.size),
                           self.bottom + (row + ring) * self.size - y)
                if edge >= best:
                    break
                if column - ring < 0 and row - ring < 0 and \
                        column + ring >= self.columns and row + ring >= self.rows:
                    break

            low_row, high_row = max(row - ring, 0), min(row + ring, self.rows - 1)
            low_column, high_column = max(column - ring, 0), min(column + ring, self.columns - 1)
            for bucket_row in range(low_row, high_row + 1):
                if ring == 0 or bucket_row in (row - ring, row + ring):
                    bucket_columns = range(low_column, high_column + 1)
                else:
                    bucket_columns = [c for c in (column - ring, column + ring)
                                      if 0 <= c < self.columns]
                base = bucket_row * self.columns
                for bucket_column in bucket_columns:
                    for spare in self.buckets[base + bucket_column]:
                        distance = abs(spare[0] - x) + abs(spare[1] - y)
                        if distance < best:
                            best = distance
                            best_spare = spare
            ring += 1
        return best, best_spare


def worst_reach(spares, cells, die):
    """Largest distance from a cell to its nearest spare, with that cell and
    spare."""
    grid = SpareGrid(spares, die)
    worst = (-1.0, None, None)
    for cell in cells:
        distance, spare = grid.nearest(cell[0], cell[1])
        if distance > worst[0]:
            worst = (distance, cell, spare)
    return worst


# ===========================================================================
# Report
# ===========================================================================

def table(header, rows, right):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def share(part, whole):
    return "%.2f%%" % (100.0 * part / whole)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF by kind and reach.")
    parser.add_argument("table", help="spare cell table")
    parser.add_argument("def_file", metavar="def", help="placed or routed DEF")
    parser.add_argument("lefs", nargs="+", metavar="lef", help="standard-cell and macro LEF files")
    arguments = parser.parse_args()

    kinds = read_table(arguments.table)
    macros = read_lefs(arguments.lefs)
    units, die, components = read_def(arguments.def_file)
    die_um = [value / units for value in die]
    placed_spares, others, cells, groups = classify(components, macros, kinds, units)

    # Spares in use are counted apart, and the reach is that of free spares.
    used_names = read_used(arguments.def_file)
    spares = {}
    used = {}
    for kind, cells_of_kind in placed_spares.items():
        spares[kind] = [cell for cell in cells_of_kind if cell[2] not in used_names]
        used[kind] = [cell for cell in cells_of_kind if cell[2] in used_names]
    empty = [kind for kind, free in spares.items() if not free]
    if empty:
        stop("no free spare of kind %s" % listed(empty))

    # per kind
    rows = []
    verdicts = []
    failed = 0
    for entry in kinds:
        kind = entry["kind"]
        placed = len(spares[kind]) + len(used[kind])
        distance, cell, spare = worst_reach(spares[kind], cells, die_um)
        rows.append([kind, entry["master"], str(placed), str(len(used[kind])), str(entry["count"]),
                     "%.1f" % distance, "%.1f" % entry["reach"], cell[2], "(%.2f, %.2f)" % (cell[0], cell[1])])
        misses = []
        if placed != entry["count"]:
            misses.append("%d of %d placed" % (placed, entry["count"]))
        if distance > entry["reach"]:
            misses.append("reach %.1f um over %.1f um at %s (%.2f, %.2f), nearest %s" %
                          (distance, entry["reach"], cell[2], cell[0], cell[1], spare[2]))
        if misses:
            verdicts.append("FAIL %s: %s" % (kind, ", ".join(misses)))
            failed += 1
        else:
            verdicts.append("PASS %s: %d of %d placed, %d in use, reach %.1f um within %.1f um" %
                            (kind, placed, entry["count"], len(used[kind]), distance, entry["reach"]))
    if others:
        verdicts.append("FAIL others: %d spare_ cells of no kind: %s" %
                        (len(others), listed("%s (%s)" % (cell[2], cell[3]) for cell in others)))
        failed += 1

    # totals
    standard = [sum(values) for values in zip(*groups.values())]
    total_rows = []
    for label, group in (("spares", groups["spares"]), ("spare ties", groups["ties"]),
                         ("spares and ties", [groups["spares"][0] + groups["ties"][0],
                                              groups["spares"][1] + groups["ties"][1]]),
                         ("standard cells", standard)):
        total_rows.append([label, str(group[0]), "%.2f" % group[1],
                           share(group[0], standard[0]), share(group[1], standard[1])])

    lines = ["Spare cells of %s" % arguments.def_file,
             "die %.2f x %.2f um, %d standard cells reached, fill and decap excluded" %
             (die_um[2] - die_um[0], die_um[3] - die_um[1], len(cells)),
             ""]
    lines += table(["kind", "master", "placed", "in_use", "count", "reach_um", "limit_um",
                    "worst cell", "at (x, y) um"], rows, right={2, 3, 4, 5, 6})
    lines += [""]
    lines += table(["group", "cells", "area_um2", "cells_share", "area_share"],
                   total_rows, right={1, 2, 3, 4})
    # spares in use, which the reach leaves out
    in_use = sorted(cell[2] for kind in used for cell in used[kind])
    lines += ["", "spares in use: %d" % len(in_use)]
    lines += ["  %s" % name for name in in_use]
    lines += [""] + verdicts + ["", "SPARE CHECK %s" % ("FAIL" if failed else "PASS")]
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
