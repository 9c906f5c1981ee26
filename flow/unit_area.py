#!/usr/bin/env python3
# ===========================================================================
# unit_area.py - cells and area of a netlist by RTL unit
# ===========================================================================

import re
import sys
from collections import defaultdict


def liberty_areas(paths):
    areas = {}
    for path in paths:
        if not path.endswith(".lib"):
            continue
        name = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def lef_areas(paths):
    areas = {}
    for path in paths:
        if not path.endswith(".lef"):
            continue
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                areas[name] = float(found.group(1)) * float(found.group(2))
    return areas


def unit_of(instance):
    # Generate blocks (g_car[2]) stay with the unit below them.
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    netlist = sys.argv[1]
    areas = liberty_areas(sys.argv[2:])
    areas.update(lef_areas(sys.argv[2:]))

    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        found = pattern.match(line)
        if not found:
            continue
        master, instance = found.groups()
        unit = unit_of(instance)
        cells[unit] += 1
        area[unit] += areas.get(master, 0.0)
        # flip-flops and latches, not the delay cells (sg13g2_dlygate*)
        if re.match(r"sg13g2_(s?df|dl[hl])", master):
            flops[unit] += 1

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'area um2':>12} {'share':>7}")
    for unit in sorted(cells, key=lambda name: -area[name]):
        print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>8} {area[unit]:>12.0f} "
              f"{100.0 * area[unit] / total_area:>6.1f}%")
    print(f"{'total':<24} {total_cells:>8} {sum(flops.values()):>8} {total_area:>12.0f}")


if __name__ == "__main__":
    main()
