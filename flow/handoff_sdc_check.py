# ===========================================================================
# handoff_sdc_check.py - hand-off SDC slack against the flow's constraints
# ===========================================================================

import math
import sys

# Largest slack difference accepted, in ns
TOLERANCE = 0.001


def read_report(path):
    report = {"path": path, "references": {}, "ports": {}}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit("handoff_sdc_check.py: %s" % error)
    if "end" not in lines:
        sys.exit("handoff_sdc_check.py: %s is incomplete" % path)
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner", "sdc"):
            report[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "worst":
            report[words[1]] = float(words[2])
        elif len(words) == 3 and words[0] == "reference":
            report["references"][words[1]] = words[2]
        elif len(words) == 4 and words[0] == "port":
            report["ports"][words[1]] = (float(words[2]), float(words[3]))
    for key in ("mode", "corner", "setup", "hold"):
        if key not in report:
            sys.exit("handoff_sdc_check.py: %s has no %s" % (path, key))
    if not report["ports"]:
        sys.exit("handoff_sdc_check.py: %s has no port slacks" % path)
    return report


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


arguments = sys.argv[1:]
if not arguments or len(arguments) % 2:
    sys.exit("usage: handoff_sdc_check.py FLOW_REPORT HANDOFF_REPORT ...")

failures = 0
print("%-6s %-6s %-6s %12s %12s %10s" % ("Mode", "Corner", "Check", "Flow (ns)", "Hand-off", "Diff (ps)"))
for flow_path, handoff_path in zip(arguments[0::2], arguments[1::2]):
    flow = read_report(flow_path)
    handoff = read_report(handoff_path)
    if (flow["mode"], flow["corner"]) != (handoff["mode"], handoff["corner"]):
        sys.exit("handoff_sdc_check.py: %s and %s are of different runs" % (flow_path, handoff_path))

    # Worst slack of the whole design
    for check in ("setup", "hold"):
        apart = difference(flow[check], handoff[check])
        verdict = "PASS" if apart <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        print("%-6s %-6s %-6s %12.6f %12.6f %10.3f  %s"
              % (flow["mode"], flow["corner"], check, flow[check], handoff[check], apart * 1000, verdict))

    # Worst slack through each port, which also shows a port delay that
    # moved on a path that is not the worst
    if set(flow["ports"]) != set(handoff["ports"]):
        failures += 1
        print("FAIL %s %s: the port lists differ" % (flow["mode"], flow["corner"]))
        continue
    for index, check in enumerate(("setup", "hold")):
        worst = max((difference(flow["ports"][name][index], handoff["ports"][name][index]), name)
                    for name in flow["ports"])
        verdict = "PASS" if worst[0] <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        where = " at %s" % worst[1] if worst[0] > 0 else ""
        print("%-6s %-6s %-6s %d ports, largest difference %.3f ps%s  %s"
              % (flow["mode"], flow["corner"], check, len(flow["ports"]), worst[0] * 1000, where, verdict))

    for clock, pin in sorted(flow["references"].items()):
        print("%-6s %-6s reference of %s: %s" % (flow["mode"], flow["corner"], clock, pin))

print("handoff-sdc-check: %s (tolerance %.0f ps)" % ("FAIL" if failures else "PASS", TOLERANCE * 1000))
sys.exit(1 if failures else 0)
