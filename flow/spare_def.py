#!/usr/bin/env python3
# ===========================================================================
# spare_def.py - DEF of the macros and spare cells alone
# ===========================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: spare_def.py ROUTED.def")

text = open(sys.argv[1]).read()
if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
    sys.exit(f"spare_def.py: no COMPONENTS section in {sys.argv[1]}")

start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS")
head = text[:start]
body = text[text.index(";", start) + 1:end]

# Components end with a semicolon and may run over several lines.
kept = []
for component in body.split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", component)
    if match and (match.group(1).startswith("spare_") or match.group(2).startswith("RM_")):
        kept.append(component.strip() + " ;")
if not any(line.startswith("- spare_") for line in kept):
    sys.exit(f"spare_def.py: no spare cells in {sys.argv[1]}")

# Rows, pins and wiring are left out, so that the picture shows the outline,
# the macros and the spares.
head = re.sub(r"^ROW .*\n", "", head, flags=re.M)
head = re.sub(r"^TRACKS .*\n", "", head, flags=re.M)
head = re.sub(r"^GCELLGRID .*\n", "", head, flags=re.M)
sys.stdout.write(head)
sys.stdout.write(f"\nCOMPONENTS {len(kept)} ;\n")
for component in kept:
    sys.stdout.write(f"    {component}\n")
sys.stdout.write("END COMPONENTS\nEND DESIGN\n")
