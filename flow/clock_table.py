#!/usr/bin/env python3
# ===========================================================================
# clock_table.py - clock arrival tables from the clock check
# ===========================================================================

import argparse
import os
import re
import sys

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
TREES = ["core", "cfg", "car"]
DOMAINS = {"func": ["clk_core", "clk_cfg", "clk_car"], "shift": ["scan_clk"]}
PAIRS = [("u_txctx0", "u_txctx1"), ("u_rxctx0", "u_rxctx1"),
         ("u_txbuf0", "u_txbuf1"), ("u_rob0", "u_rob1")]

GENERATOR = "flow/clock_table.py"

# ---------------------------------------------------------------------------
# Report lines
# ---------------------------------------------------------------------------

# Every line that the clock check can write, and nothing else. A line that
# matches none of these fails the run, so that a change of the report format
# cannot drop a figure from the tables unseen.
NUMBER = r"(-?\d+\.\d+)"
LINES = [
    ("title", r"^Clocks of (\S+), mode (\w+), (\w+) corner, (.+)$"),
    ("blank", r"^\s*$"),
    ("columns", r"^tree\s+registers\s+min ns\s+median\s+max ns$"),
    ("tree", r"^(\w+)\s+(\d+)\s+%s\s+%s\s+%s$" % (NUMBER, NUMBER, NUMBER)),
    ("no_tree", r"^FAIL tree (\w+) has no registers$"),
    ("divider", r"^divider\s+(\S+)\s+%s ns$" % NUMBER),
    ("sram", r"^SRAM\s+([^/\s]+)/(\w+)\s+%s ns,\s+%s ns ahead of the core median$" % (NUMBER, NUMBER)),
    ("domain", r"^\s+(\w+)\s+(\d+) registers %s to %s ns, spread %s ns"
               r"(?:; with (\d+) SRAM clock pins %s to %s ns, spread %s ns)?$"
               % (NUMBER, NUMBER, NUMBER, NUMBER, NUMBER, NUMBER)),
    ("sram_count", r"^FAIL skew: (\d+) SRAM clock pins found, (\d+) expected$"),
    ("no_crossing", r"^FAIL crossing no register paths between (\S+) and (\S+)$"),
    ("no_forwarded", r"^FAIL forwarded (\S+) has no port registers$"),
    ("verdict", r"^(PASS|FAIL) (insertion|skew|crossing|forwarded)\s+(.+?)\s+%s ns\s+\(limit %s\)$"
                % (NUMBER, NUMBER)),
    ("result", r"^(PASSED|FAILED: \d+ items)$"),
]
LINES = [(kind, re.compile(pattern)) for kind, pattern in LINES]

# Text of each kind of verdict
VERDICTS = {
    "insertion": re.compile(r"^worst, (\S+)$"),
    "skew": re.compile(r"^(\w+), every sink$"),
    "crossing": re.compile(r"^core against (cfg|car), (medians|\d+ paths, worst \S+ to \S+)$"),
    "forwarded": re.compile(r"^(\S+) at %s ns, (\d+) registers$" % NUMBER),
}


def wrapper_of(pin):
    """SRAM wrapper of a macro clock pin (u_rob0 of u_rob0.u_macro/A_CLK)."""
    return pin.split("/")[0].split(".")[0]


def classify(line):
    for kind, pattern in LINES:
        found = pattern.match(line)
        if found:
            return kind, found.groups()
    return None, None


def read_report(path, mode, corner):
    """Trees, SRAM pins, domain skews and the verdict of one report, with
    the problems found in it."""
    name = os.path.basename(path)
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, ["%s: cannot read: %s" % (name, error.strerror)]

    report = {"trees": {}, "srams": {}, "skews": {}, "title": None, "columns": False, "result": None}
    for number, line in enumerate(lines, 1):
        kind, fields = classify(line)
        if kind is None:
            problems.append("%s line %d: cannot parse: %s" % (name, number, line))
        elif kind == "title":
            if number != 1:
                problems.append("%s line %d: second title" % (name, number))
            report["title"] = fields
        elif kind == "columns":
            report["columns"] = True
        elif kind == "tree":
            if fields[0] not in TREES:
                problems.append("%s line %d: unknown tree %s" % (name, number, fields[0]))
            elif fields[0] in report["trees"]:
                problems.append("%s line %d: second line of tree %s" % (name, number, fields[0]))
            else:
                report["trees"][fields[0]] = (float(fields[2]), float(fields[4]))
        elif kind == "sram":
            pin = "%s/%s" % (fields[0], fields[1])
            if pin in report["srams"]:
                problems.append("%s line %d: second line of %s" % (name, number, pin))
            report["srams"][pin] = float(fields[2])
        elif kind == "verdict":
            text = VERDICTS[fields[1]].match(fields[2])
            if not text:
                problems.append("%s line %d: cannot parse: %s" % (name, number, line))
            elif fields[1] == "skew":
                report["skews"][text.group(1)] = float(fields[3])
        elif kind == "result":
            if report["result"] is not None:
                problems.append("%s line %d: second result line" % (name, number))
            report["result"] = fields[0]
        elif kind != "blank" and report["result"] is not None:
            problems.append("%s line %d: line after the result: %s" % (name, number, line))

    # sections
    if report["title"] is None:
        problems.append("%s: no title line" % name)
    elif (report["title"][1], report["title"][2]) != (mode, corner):
        problems.append("%s: title names mode %s, %s corner" % (name, report["title"][1], report["title"][2]))
    if not report["columns"]:
        problems.append("%s: no tree table" % name)
    for tree in TREES:
        if tree not in report["trees"]:
            problems.append("%s: no tree line of %s" % (name, tree))
    for domain in DOMAINS[mode]:
        if domain not in report["skews"]:
            problems.append("%s: no skew line of %s" % (name, domain))
    if not report["srams"]:
        problems.append("%s: holds no SRAM lines" % name)
    else:
        macros = {wrapper_of(pin) for pin in report["srams"]}
        known = {macro for pair in PAIRS for macro in pair}
        for macro in sorted(known - macros):
            problems.append("%s: no SRAM line of %s" % (name, macro))
        for macro in sorted(macros - known):
            problems.append("%s: SRAM %s belongs to no pair of the table" % (name, macro))
    if report["result"] is None:
        problems.append("%s: ends before the result line" % name)
    return report, problems


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def span(low, high):
    return "%.3f to %.3f" % (low, high)


def simple_table(header, widths, rows):
    """reStructuredText simple table; a header cell may hold two lines."""
    widths = [max([width] + [len(row[column]) for row in rows] +
                  [len(part) for part in header[column].split("\n")])
              for column, width in enumerate(widths)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    header_lines = max(cell.count("\n") + 1 for cell in header)
    lines = [rule]
    for index in range(header_lines):
        parts = [cell.split("\n") for cell in header]
        lines.append(line([part[index] if index < len(part) else "" for part in parts]))
    lines.append(rule)
    lines += [line(row) for row in rows]
    lines.append(rule)
    return lines


def render(reports):
    arrival_rows = []
    for mode, corner in RUNS:
        report = reports[(mode, corner)]
        srams = report["srams"].values()
        arrival_rows.append([mode, corner] +
                            [span(*report["trees"][tree]) for tree in TREES] +
                            [span(min(srams), max(srams)),
                             "%.3f" % max(report["skews"][domain] for domain in DOMAINS[mode])])

    # insertion delay of the functional mode, every register and SRAM pin
    insertion = {}
    for corner in ("slow", "fast"):
        report = reports[("func", corner)]
        lows = [low for low, _ in report["trees"].values()] + list(report["srams"].values())
        highs = [high for _, high in report["trees"].values()] + list(report["srams"].values())
        insertion[corner] = (min(lows), max(highs))

    pair_rows = []
    for pair in PAIRS:
        cells = [", ".join(pair)]
        for corner in ("slow", "fast"):
            pins = reports[("func", corner)]["srams"]
            cells.append("%.3f" % max(value for pin, value in pins.items() if wrapper_of(pin) in pair))
        pair_rows.append(cells)

    lines = [".. Generated by %s from make check-clocks. Do not edit by hand." % GENERATOR, ""]
    lines += simple_table(["Mode", "Corner", "clk_core regs\nmin to max", "clk_cfg regs\nmin to max",
                           "clk_car regs\nmin to max", "SRAM clock\npins", "Domain\nskew"],
                          [6, 6, 14, 14, 14, 14, 9], arrival_rows)
    lines.append("")
    lines.append("The insertion delay is therefore %.3f ns at least and %.3f ns at most at"
                 % insertion["slow"])
    lines.append("the slow corner in the functional mode, and %.3f to %.3f ns at the fast"
                 % insertion["fast"])
    lines.append("corner. The SRAM pairs arrive as follows in the functional mode, each at its")
    lines.append("latest clock pin.")
    lines.append("")
    lines += simple_table(["Macros", "Slow (ns)", "Fast (ns)"], [18, 11, 11], pair_rows)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Comparison with the committed tables
# ---------------------------------------------------------------------------

FIGURES = re.compile(r"^-?\d+\.\d+( to -?\d+\.\d+)?$")


def parse_tables(text):
    """Header and rows of every simple table, with header cells joined."""
    tables = []
    lines = text.splitlines()
    rule = re.compile(r"^=+( +=+)*$")
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        columns = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[index])]
        rules = [index]
        scan = index + 1
        while scan < len(lines) and len(rules) < 3:
            if rule.match(lines[scan]):
                rules.append(scan)
            scan += 1
        if len(rules) < 3:
            break

        def cells(line):
            found = []
            for position, (start, end) in enumerate(columns):
                stop = columns[position + 1][0] if position + 1 < len(columns) else len(line)
                found.append(line[start:stop].strip())
            return found

        header_lines = [cells(line) for line in lines[rules[0] + 1:rules[1]]]
        header = [" ".join(part for part in parts if part) for parts in zip(*header_lines)]
        rows = [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
        tables.append((header, rows))
        index = rules[2] + 1
    return tables


def keyed_rows(header, rows, identity):
    """Rows by the cells of the identity columns, each a dict by header."""
    keyed = {}
    for row in rows:
        cells = dict(zip(header, row))
        keyed[", ".join(cells.get(name, "") for name in identity)] = cells
    return keyed


def compare(new_text, old_text, tolerance):
    problems = []
    new_tables = parse_tables(new_text)
    old_tables = parse_tables(old_text)
    if len(old_tables) != len(new_tables):
        return ["the committed file holds %d tables, %d expected" % (len(old_tables), len(new_tables))]

    for (new_header, new_rows), (old_header, old_rows) in zip(new_tables, old_tables):
        figures = [name for column, name in enumerate(new_header)
                   if all(FIGURES.match(row[column]) for row in new_rows)]
        identity = [name for name in new_header if name not in figures]
        missing = [name for name in new_header if name not in old_header]
        for name in missing:
            problems.append("column %s missing from the committed table" % name)
        if any(name in missing for name in identity):
            continue

        new_keyed = keyed_rows(new_header, new_rows, identity)
        old_keyed = keyed_rows(old_header, old_rows, identity)
        for key in new_keyed:
            if key not in old_keyed:
                problems.append("row %s missing from the committed table" % key)
        for key in old_keyed:
            if key not in new_keyed:
                problems.append("row %s of the committed table is no longer made" % key)

        for key in new_keyed:
            if key not in old_keyed:
                continue
            for name in figures:
                if name in missing:
                    continue
                now = new_keyed[key][name]
                before = old_keyed[key].get(name, "")
                now_values = [float(value) for value in re.findall(r"-?\d+\.\d+", now)]
                before_values = [float(value) for value in re.findall(r"-?\d+\.\d+", before)]
                # 1e-9 keeps a move of exactly the tolerance from failing on rounding
                if len(now_values) != len(before_values) or any(
                        abs(a - b) > tolerance + 1e-9 for a, b in zip(now_values, before_values)):
                    problems.append("%s: %s was %s, now %s" % (key, name, before or "empty", now))
    return problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the make check-clocks reports")
    parser.add_argument("--output", required=True)
    parser.add_argument("--committed", help="tables to compare against")
    parser.add_argument("--tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    reports = {}
    problems = []
    for mode, corner in RUNS:
        path = os.path.join(arguments.reports, "%s-%s.rpt" % (mode, corner))
        if not os.path.isfile(path):
            problems.append("missing report %s" % path)
            continue
        report, found = read_report(path, mode, corner)
        reports[(mode, corner)] = report
        problems += found
    if problems:
        for problem in problems:
            print("clock table: %s" % problem)
        print("CLOCK TABLE FAIL, no table written")
        return 1

    for mode, corner in RUNS:
        if reports[(mode, corner)]["result"] != "PASSED":
            print("note: the %s %s report ends with %s" % (mode, corner, reports[(mode, corner)]["result"]))

    text = render(reports)
    with open(arguments.output, "w") as output:
        output.write(text)
    print("tables written to %s from %s" % (arguments.output, arguments.reports))

    failures = []
    if arguments.committed:
        try:
            committed = open(arguments.committed).read()
        except OSError as error:
            print("FAIL cannot read %s: %s" % (arguments.committed, error.strerror))
            print("CLOCK TABLE FAIL")
            return 1
        failures = compare(text, committed, arguments.tolerance)
        for failure in failures:
            print("FAIL %s" % failure)
        if not failures:
            print("%s matches, every figure within %.3f ns" % (arguments.committed, arguments.tolerance))

    print("CLOCK TABLE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
