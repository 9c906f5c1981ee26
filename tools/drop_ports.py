#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py - turn output ports of a netlist into wires
# ===========================================================================

import re
import sys


def drop(text, names):
    head, body = text.split(";", 1)
    for name in names:
        head = re.sub(r",\s*\\?%s\b\s*" % re.escape(name), "", head)
        head = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(name), "(", head)
        body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(name),
                      lambda m: "wire%s %s;" % (m.group(1) or "", name), body)
    return head + ";" + body


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
