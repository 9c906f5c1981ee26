#!/usr/bin/env python3
# ===========================================================================
# spare_remove.py - DEF copy with spares removed near the centre
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402


def stop(text):
    sys.exit("spare_remove.py: " + text)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def component_name(statement):
    fields = statement.split()
    return fields[1] if len(fields) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="Copy of a DEF without some of its spares.")
    parser.add_argument("table")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("bad_def", metavar="bad-def")
    parser.add_argument("lefs", nargs="+", metavar="lef")
    parser.add_argument("--reach", required=True, help="kind whose spares near the centre are removed")
    parser.add_argument("--count", required=True, help="kind that loses one spare")
    arguments = parser.parse_args()

    kinds = {entry["kind"]: entry for entry in spare_check.read_table(arguments.table)}
    for kind in (arguments.reach, arguments.count):
        if kind not in kinds:
            stop("no kind %s in %s" % (kind, arguments.table))
    if arguments.reach == arguments.count:
        stop("the two kinds must differ")
    macros = spare_check.read_lefs(arguments.lefs)
    units, die, components = spare_check.read_def(arguments.def_file)
    spares, _, cells, _ = spare_check.classify(components, macros, list(kinds.values()), units)

    # standard cell nearest the die centre
    centre = ((die[0] + die[2]) / 2 / units, (die[1] + die[3]) / 2 / units)
    target = min(cells, key=lambda cell: distance(cell, centre))

    # Every spare of the first kind within its reach of that cell goes, so
    # the cell is left beyond the reach whatever the rest of the layout.
    reach = kinds[arguments.reach]["reach"]
    removed = [spare for spare in spares[arguments.reach] if distance(spare, target) <= reach]
    if not removed:
        stop("no %s spare within %.1f um of %s, so the layout fails reach there already" %
             (arguments.reach, reach, target[2]))
    if len(removed) == len(spares[arguments.reach]):
        stop("every %s spare is within %.1f um of %s" % (arguments.reach, reach, target[2]))

    # one spare of the second kind
    counted = spares[arguments.count]
    if len(counted) - 1 == kinds[arguments.count]["count"]:
        stop("%s has one spare over its count, so one less would pass" % arguments.count)
    removed.append(min(counted, key=lambda spare: distance(spare, target)))
    names = {spare[2] for spare in removed}

    # components
    text = spare_check.read_text(arguments.def_file)
    header = re.search(r"^[ \t]*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", header.end())
    statements = text[header.end():end].split(";")
    kept = [statement for statement in statements if component_name(statement) not in names]
    if len(statements) - len(kept) != len(names):
        stop("%d statements name the %d spares" % (len(statements) - len(kept), len(names)))
    section = "COMPONENTS %d ;" % (int(header.group(1)) - len(names)) + ";".join(kept)

    # connections in the nets
    pattern = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)\s*" % "|".join(re.escape(name) for name in sorted(names)))
    rest = pattern.sub("", text[end:])

    with open(arguments.bad_def, "w") as handle:
        handle.write(text[:header.start()] + section + rest)
    print("removed %d %s spares within %.1f um of %s (%.2f, %.2f), and %s of %s" %
          (len(removed) - 1, arguments.reach, reach, target[2], target[0], target[1],
           removed[-1][2], arguments.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
