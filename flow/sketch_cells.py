# ===========================================================================
# sketch_cells.py - cells by kind of netlists before and after
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# netlist lines
COMMENT  = re.compile(r"^\s*(/\*.*\*/|//.*)$")
MODULE   = re.compile(r"^module\s+(\S+?)\s*\(")
DECLARE  = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(\[\d+:\d+\]\s+)?\S+\s*;$")
ASSIGN   = re.compile(r"^\s*assign\s+.+=.+;$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN      = re.compile(r"^\s*\.\w+\(.*\),?$")
CLOSE    = re.compile(r"^\s*\);$")
END      = re.compile(r"^endmodule$")

# Liberty groups
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_FLOP = re.compile(r"^\s*(ff|ff_bank)\s*\(")
LIB_LATCH = re.compile(r"^\s*(latch|latch_bank)\s*\(")
LIB_GATE = re.compile(r"clock_gating_integrated_cell")
LIB_MEMORY = re.compile(r"^\s*memory\s*\(")


def fail(message):
    print(f"sketch_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no Liberty file {path}")
        cell = None
        with open(path) as lib:
            for line in lib:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    classes[cell] = "logic"
                elif cell is None:
                    continue
                elif LIB_GATE.search(line):
                    classes[cell] = "clock gate"
                elif LIB_MEMORY.match(line):
                    classes[cell] = "memory"
                elif LIB_FLOP.match(line) and classes[cell] == "logic":
                    classes[cell] = "flip-flop"
                elif LIB_LATCH.match(line) and classes[cell] == "logic":
                    classes[cell] = "latch"
    return classes


def read_cells(path):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    cells = Counter()
    state = "outside"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if not text.strip() or COMMENT.match(text):
                continue
            if state == "outside":
                if not MODULE.match(text):
                    fail(f"{where}: expected a module, read: {text.strip()}")
                state = "body" if text.rstrip().endswith(");") else "header"
            elif state == "header":
                if text.rstrip().endswith(");"):
                    state = "body"
            elif state == "cell":
                if CLOSE.match(text):
                    state = "body"
                elif not PIN.match(text):
                    fail(f"{where}: cannot parse pin line: {text.strip()}")
            elif END.match(text):
                state = "outside"
            elif DECLARE.match(text) or ASSIGN.match(text):
                continue
            else:
                match = INSTANCE.match(text)
                if not match:
                    fail(f"{where}: cannot parse line: {text.strip()}")
                cells[match.group(1)] += 1
                state = "cell"
    if state != "outside":
        fail(f"{path}: ends inside a module")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def table(name, before, after, classes):
    rows = []
    for kind in sorted(set(before) | set(after)):
        if kind not in classes:
            fail(f"{name}: cell {kind} is in no Liberty file given")
        rows.append((kind, classes[kind], before[kind], after[kind], after[kind] - before[kind]))

    lines = [f"{name}", "=" * 78]
    lines.append(f"{'Cell':<34}{'Class':<12}{'Before':>10}{'After':>10}{'Change':>10}")
    lines.append("-" * 78)
    for kind, cls, count_before, count_after, change in rows:
        lines.append(f"{kind:<34}{cls:<12}{count_before:>10}{count_after:>10}{change:>+10}")
    lines.append("-" * 78)

    # totals by class
    for cls in ("flip-flop", "latch", "clock gate", "memory", "logic"):
        count_before = sum(row[2] for row in rows if row[1] == cls)
        count_after = sum(row[3] for row in rows if row[1] == cls)
        if count_before or count_after:
            lines.append(f"{'all ' + cls:<46}{count_before:>10}{count_after:>10}{count_after - count_before:>+10}")
    total_before = sum(before.values())
    total_after = sum(after.values())
    lines.append(f"{'all cells':<46}{total_before:>10}{total_after:>10}{total_after - total_before:>+10}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells by kind of netlists before and after a change.")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, for the class of each cell")
    parser.add_argument("--pair", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True,
                        help="name of the unit and its two netlists")
    parser.add_argument("--added", action="append", nargs=2, default=[], metavar=("NAME", "NETLIST"),
                        help="logic that a change adds, synthesized alone")
    args = parser.parse_args()

    classes = read_classes(args.lib)
    if not classes:
        fail("no Liberty cells read")

    lines = []
    for name, before, after in args.pair:
        lines += table(name, read_cells(before), read_cells(after), classes)
    for name, netlist in args.added:
        lines += table(name, Counter(), read_cells(netlist), classes)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
