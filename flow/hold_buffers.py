#!/usr/bin/env python3
# ===========================================================================
# hold_buffers.py - hold buffers of a routed DEF by the pin they pad
# ===========================================================================

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: hold_buffers.py ROUTED.def")

text = open(sys.argv[1]).read()
if "\nNETS" not in text or "END NETS" not in text:
    sys.exit(f"hold_buffers.py: no NETS section in {sys.argv[1]}")
nets = text[text.index("\nNETS"):text.index("END NETS")]

# output net of every hold buffer, and the pins of every net
driven = {}
pins_of = {}
for block in nets.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", block, re.M)
    if not name:
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
    pins_of[name.group(1)] = pins
    for inst, pin in pins:
        if inst.startswith("hold") and pin == "X":
            driven[inst] = name.group(1)


# A chain of hold buffers is followed to the first other pin that it feeds.
def padded_pin(inst):
    for _ in range(1000):
        loads = [(i, p) for i, p in pins_of[driven[inst]] if p != "X"]
        chained = [i for i, p in loads if i.startswith("hold") and i in driven]
        if chained:
            inst = chained[0]
            continue
        if not loads:
            return None
        load_inst, load_pin = loads[0]
        return load_pin if load_inst == "PIN" else f"{load_inst}/{load_pin}"
    return None


counts = collections.Counter()
for inst in driven:
    pin = padded_pin(inst)
    if pin is None:
        sys.exit(f"hold_buffers.py: hold buffer {inst} leads to no pin")
    counts[pin] += 1

for pin, count in sorted(counts.items()):
    print(f"{pin}\t{count}")
