#!/usr/bin/env python3
# ===========================================================================
# scan_break.py - scan netlist copy with two scan inputs swapped
# ===========================================================================
"""usage: scan_break.py NETLIST.V > BROKEN.V"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_break.py NETLIST.V > BROKEN.V")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    # An escaped net name ends at the space before its closing parenthesis.
    scan_inputs = list(re.finditer(r"\.SCD\((\\\S+ |[^()\s]+)\)", text))
    if len(scan_inputs) < 3:
        sys.exit(f"scan break: {len(scan_inputs)} scan inputs in {sys.argv[1]}")

    # The flops a third and two thirds down the file get each other's scan input.
    first = scan_inputs[len(scan_inputs) // 3]
    second = scan_inputs[2 * len(scan_inputs) // 3]
    broken = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
              + first.group(1) + text[second.end(1):])
    sys.stdout.write(broken)
    sys.stderr.write(f"scan break: scan inputs {first.group(1).strip()} and "
                     f"{second.group(1).strip()} swapped\n")


if __name__ == "__main__":
    main()
