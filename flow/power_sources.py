#!/usr/bin/env python3
# ===========================================================================
# power_sources.py - feed points under the chip's TopMetal2 straps
# ===========================================================================

import re
import sys

# Chip straps on TopMetal2 run east to west, a VDD and a VSS strap 8 um
# apart, one pair every 151.2 um (two pitches of the block's TopMetal1 pairs).
PAIR_PITCH = 151.2
FIRST_VDD = 40.0
VSS_OFFSET = 8.0

def stripes(def_path):
    found = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and net in found:
                    x0, y0, x1, y1 = (int(value) / 1000.0 for value in shape.groups())
                    if x0 == x1:
                        found[net].append((x0, min(y0, y1), max(y0, y1)))
    return found

def main():
    found = stripes(sys.argv[1])
    print("[power]")
    for net, offset in (("VDD", 0.0), ("VSS", VSS_OFFSET)):
        points = []
        for x, bottom, top in sorted(found[net]):
            y = FIRST_VDD + offset
            while y <= top:
                if y >= bottom:
                    points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
                y += PAIR_PITCH
        if not points:
            sys.exit("power_sources: no TopMetal1 straps of %s" % net)
        print("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")

main()
