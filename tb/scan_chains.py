#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py - chain lengths from the stitch report
# ===========================================================================
"""usage: scan_chains.py SCAN_CHAINS.RPT NETLIST.V > LENGTHS.F"""

import re
import sys


def fail(message):
    sys.stderr.write(f"scan chains: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py SCAN_CHAINS.RPT NETLIST.V")
    report_path, netlist_path = sys.argv[1:]

    # chain lengths
    lengths = {}
    try:
        with open(report_path) as report:
            for line in report:
                fields = line.split()
                if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                    lengths[int(fields[0])] = int(fields[2])
    except OSError as error:
        fail(f"no stitch report: {error}")
    if not lengths:
        fail(f"no chains in {report_path}")
    if sorted(lengths) != list(range(len(lengths))):
        fail(f"chains are not numbered 0 to {len(lengths) - 1}: {sorted(lengths)}")

    # scan flops and chain ports of the netlist
    flops = 0
    width = None
    cell = re.compile(r"^\s*sg13g2_sdf\w*\s+\S+\s*\(")
    port = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")
    try:
        with open(netlist_path) as netlist:
            for line in netlist:
                if cell.match(line):
                    flops += 1
                found = port.match(line)
                if found:
                    width = int(found.group(1)) + 1
    except OSError as error:
        fail(f"no netlist: {error}")
    if width is None:
        fail(f"no scan_in bus in {netlist_path}")
    if width != len(lengths):
        fail(f"{len(lengths)} chains in the report, {width} scan inputs in the netlist")

    total = sum(lengths.values())
    if flops == 0 or total != flops:
        fail(f"chains hold {total} flops, the netlist has {flops} scan flops")

    for chain in sorted(lengths):
        print(f"+length{chain}={lengths[chain]}")
    sys.stderr.write(f"scan chains: {len(lengths)} chains, {total} flops\n")


if __name__ == "__main__":
    main()
