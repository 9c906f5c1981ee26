#!/usr/bin/env python3
# ===========================================================================
# crossing_list.py - crossing list from both corners, checked
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

DOMAIN_ORDER = [("clk_core", "clk_car"), ("clk_car", "clk_core"),
                ("clk_core", "clk_cfg"), ("clk_cfg", "clk_core")]

# ---------------------------------------------------------------------------
# Mechanisms
# ---------------------------------------------------------------------------

# Matched against "LAUNCH -> CAPTURE", with generate indices as [*], and the
# first match wins. A crossing that matches none fails the check, so that a
# new crossing cannot enter the list without a stated mechanism.
CAR_LOAD = "launch loaded only when car_phase is 0"
GATE_ENABLE = "clock gate enable, taken only when cfg_phase is 0"
MECHANISMS = [
    (r"^scan_in -> ", "scan input into the chain head, idle while scan_en is 0"),
    (r" -> scan_out$", "chain tail to the scan output, idle while scan_en is 0"),
    (r"^g_gearbox\[\*\]\.u_gearbox\.core_run -> ", CAR_LOAD),
    (r"^g_gearbox\[\*\]\.u_gearbox\.(head_hdr|head_code|head_toggle) -> ",
     "launch loaded only when car_phase is 0 or 1"),
    (r"^g_gearbox\[\*\]\.u_gearbox\.(hold|hold_toggle) -> ",
     "launch loaded only when car_phase is 0, 1 or 2"),
    (r"^u_sched\.(car_code|car_ok|idle_hdr) -> g_gearbox\[\*\]\.", CAR_LOAD),
    (r"^u_sched\.car_code -> u_regs\.rdata$",
     "launch loaded only when car_phase is 0, a cycle that starts at a clk_cfg edge"),
    (r"^u_regs\.g_counter\[\*\]\.snapshot_reg -> u_regs\.rdata$",
     "launch clock gate opens only when cfg_phase is 0"),
    (r"^u_reseq\.(quiet|rx_acquiring|rx_restart_hold) -> u_regs\.rdata$",
     "status bit without load enable, timed at one core period"),
    (r"^u_compress\.sweep_count -> u_regs\.rdata$",
     "status bit behind a clock gate open while the sweep runs, timed at one core period"),
    (r"^u_regs\.(timeout|min_code) -> u_reseq\.timeout$", "capture loaded only when cfg_phase is 1"),
    (r"^u_regs\.snapshot_request -> u_regs\.u_snapshot_gate\.u_gate$", GATE_ENABLE),
    (r"^u_regs\.g_carrier\[\*\]\.(override_reg|weight_reg) -> u_sched\.(source_k|weight_k)$",
     "setting read in every core cycle, carrier k's when car_phase is k"),
    (r"^u_regs\.(min_code|timeout|refresh) -> (u_sched|u_compress)\.",
     "setting read in every core cycle"),
    (r"^g_deframer\[\*\]\.u_deframer\.car_(data|sof|up|valid) -> g_deframer\[\*\]\.u_deframer\.word_",
     "capture loaded only when car_phase is 3"),
    (r"^g_gearbox\[\*\]\.u_gearbox\.(alive|cap_reg|overdue|sent_toggle|head_ack|hold_ack) -> "
     r"(u_sched\.|g_gearbox\[\*\]\.u_gearbox\.\w+_core$)",
     "capture loaded only when car_phase is 3"),
    (r"^g_gearbox\[\*\]\.u_gearbox\.(alive|credit|in_segment|words_left|spare_valid|quiet|head_ack|hold_ack) -> "
     r"g_gearbox\[\*\]\.u_gearbox\.seen_\w+$",
     "capture loaded only when car_phase is 0"),
]

# Synchronizer inputs that each reset may reach, and the clocks of the synchronizers
RESET_TARGETS = {
    "rst_n": {("u_clkgen.u_%s_sync.stage%d" % (sync, stage), "RESET_B")
              for sync in ("por", "core", "cfg", "car") for stage in (1, 2)},
    "rst_core_n": {("u_clkgen.u_core_sync.stage1", "D")},
    "rst_cfg_n": {("u_clkgen.u_cfg_sync.stage1", "D")},
    "rst_car_n": {("u_clkgen.u_car_sync.stage1", "D")},
}
SYNC_CLOCKS = {"por": "clk_core", "core": "clk_core", "cfg": "clk_cfg", "car": "clk_car"}

# Exceptions that the functional constraints may hold
RESET_PORTS = {"rst_n", "rst_core_n", "rst_cfg_n", "rst_car_n"}


def mechanism_of(launch, capture):
    text = "%s -> %s" % (launch, capture)
    for pattern, mechanism in MECHANISMS:
        if re.search(pattern, text):
            return mechanism
    return None


# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def split_name(instance):
    """Pattern with [*] for generate indices, the indices, and the bit."""
    name = register_name(instance)
    bit = None
    found = re.search(r"\[(\d+)\]$", name)
    if found:
        bit = int(found.group(1))
        name = name[:found.start()]
    indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]\.", name))
    pattern = re.sub(r"\[\d+\]\.", "[*].", name)
    return pattern, indices, bit


def bit_range(values):
    values = sorted(set(values), reverse=True)
    if len(values) == 1:
        return str(values[0])
    if values == list(range(values[0], values[-1] - 1, -1)):
        return "%d:%d" % (values[0], values[-1])
    return ",".join(str(value) for value in values)


def index_range(values):
    values = sorted(set(values))
    if len(values) == 1:
        return str(values[0])
    if values == list(range(values[0], values[-1] + 1)):
        return "%d:%d" % (values[0], values[-1])
    return ",".join(str(value) for value in values)


def render_bus(instances):
    """One bus, with the range of each generate index and of the bits."""
    pattern = None
    index_sets = defaultdict(set)
    bits = set()
    for instance in instances:
        pattern, indices, bit = split_name(instance)
        for position, value in enumerate(indices):
            index_sets[position].add(value)
        if bit is not None:
            bits.add(bit)
    parts = pattern.split("[*].")
    text = parts[0]
    for position, part in enumerate(parts[1:]):
        text += "[%s].%s" % (index_range(index_sets[position]), part)
    if bits:
        text += "[%s]" % bit_range(bits)
    return text


def join_buses(buses):
    """Buses of one instance share its name: u.{a, b}."""
    by_parent = defaultdict(list)
    for bus in buses:
        parent, _, leaf = bus.rpartition(".")
        by_parent[parent].append(leaf)
    parts = []
    for parent, leaves in sorted(by_parent.items()):
        if len(leaves) == 1:
            parts.append("%s.%s" % (parent, leaves[0]) if parent else leaves[0])
        else:
            parts.append("%s.{%s}" % (parent, ", ".join(leaves)))
    return "; ".join(parts)


# ---------------------------------------------------------------------------
# Corner tables
# ---------------------------------------------------------------------------

def read_corner(path):
    corner = {"groups": {}, "resets": [], "forwarded": {}, "paths": {}, "orphans": [],
              "annotation": None, "done": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("crossing list: cannot read %s: %s" % (path, error))
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "group" and len(fields) == 10:
            launch_clock, capture_clock, launch, capture = fields[1:5]
            figures = [float(value) if value else None for value in fields[5:8]]
            corner["groups"][(launch_clock, capture_clock, launch, capture)] = {
                "setup": figures[0], "hold": figures[1], "skew": figures[2],
                "launches": fields[8].split(), "captures": fields[9].split()}
        elif kind == "reset" and len(fields) == 5:
            corner["resets"].append(fields[1:])
        elif kind == "forwarded" and len(fields) == 4:
            corner["forwarded"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "paths" and len(fields) == 4:
            corner["paths"][(fields[1], fields[2])] = int(fields[3])
        elif kind == "orphan" and len(fields) == 4:
            corner["orphans"].append(fields[1:])
        elif kind == "annotation" and len(fields) == 2:
            corner["annotation"] = int(fields[1])
        elif kind == "done" and len(fields) == 1:
            corner["done"] = True
        else:
            sys.exit("crossing list: unreadable line in %s: %s" % (path, line))
    if not corner["done"]:
        sys.exit("crossing list: %s ends early" % path)
    return corner


def read_exceptions(path):
    """Exception commands of the constraints as the timer wrote them back."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("crossing list: cannot read %s: %s" % (path, error))
    text = text.replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command in ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                       "set_clock_groups", "set_disable_timing", "set_data_check"):
            found.append(" ".join(line.split()))
    return found


def check_exception(command):
    """None if the exception only bounds the reset inputs."""
    name = command.split()[0]
    if name not in ("set_false_path", "set_max_delay"):
        return "%s is not allowed in functional mode" % name
    if " -to " in command or " -through " in command:
        return "%s has -to or -through" % name
    source = re.search(r"-from (\[list .*?\]\]|\[get_ports \{[^}]*\}\])", command)
    if not source:
        return "%s does not start at ports" % name
    ports = set(re.findall(r"get_ports \{([^}]*)\}", source.group(1)))
    if "get_clocks" in source.group(1) or "get_pins" in source.group(1) or not ports <= RESET_PORTS:
        return "%s starts at %s" % (name, source.group(1))
    return None


# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------

def keep_worst(figures, key, value):
    """Least slack, or skew of the largest size."""
    best = figures.get(key)
    if best is None or (abs(value) > abs(best) if key[0] == "skew" else value < best):
        figures[key] = value


def build(slow, fast, exceptions):
    failures = []
    for name, corner in (("slow", slow), ("fast", fast)):
        if corner["annotation"] is None or corner["annotation"] > 0:
            failures.append("%s corner: %s loaded drivers lack parasitics, so the SPEF is not of this layout"
                            % (name, corner["annotation"]))
        for launch_clock, capture_clock, endpoint in corner["orphans"]:
            failures.append("%s corner: endpoint %s (%s to %s) has no launch register"
                            % (name, endpoint, launch_clock, capture_clock))
    if set(slow["groups"]) != set(fast["groups"]):
        for key in sorted(set(slow["groups"]) ^ set(fast["groups"])):
            failures.append("crossing found at one corner only: %s" % " ".join(key))

    # rows: one launch bus and one mechanism in one direction
    rows = {}
    for key in sorted(slow["groups"]):
        launch_clock, capture_clock, launch, capture = key
        mechanism = mechanism_of(launch, capture)
        if mechanism is None:
            failures.append("no mechanism for %s (%s) -> %s (%s)"
                            % (launch, launch_clock, capture, capture_clock))
            mechanism = "none"
        row = rows.setdefault((launch_clock, capture_clock, launch, mechanism), {
            "launches": set(), "captures": defaultdict(set), "figures": {}})
        for corner_name, corner in (("slow", slow), ("fast", fast)):
            group = corner["groups"].get(key)
            if group is None:
                continue
            if group["setup"] is None or group["hold"] is None:
                failures.append("%s corner: no timed path from %s to %s" % (corner_name, launch, capture))
            if corner_name == "slow":
                row["launches"].update(group["launches"])
                row["captures"][capture].update(group["captures"])
            for figure in ("setup", "hold", "skew"):
                value = group[figure]
                if value is None:
                    continue
                keep_worst(row["figures"], (figure, corner_name), value)

    listed = []
    for (launch_clock, capture_clock, launch, mechanism), row in rows.items():
        captures = join_buses([render_bus(row["captures"][pattern]) for pattern in sorted(row["captures"])])
        capture_count = len(set().union(*row["captures"].values()))
        listed.append({
            "direction": (launch_clock, capture_clock),
            "launch": render_bus(row["launches"]),
            "capture": captures,
            "registers": "%d / %d" % (len(row["launches"]), capture_count),
            "mechanism": mechanism,
            "port": any("." not in name for name in row["launches"] | set().union(*row["captures"].values())),
            "figures": row["figures"]})

    # resets
    resets = defaultdict(dict)
    for corner_name, corner in (("slow", slow), ("fast", fast)):
        for reset, endpoint, clock, slack in corner["resets"]:
            if endpoint == "-":
                failures.append("%s corner: %s reaches no register" % (corner_name, reset))
                continue
            instance, _, pin = endpoint.rpartition("/")
            target = (register_name(instance), pin)
            if target not in RESET_TARGETS.get(reset, set()):
                failures.append("%s reaches %s/%s, which is no synchronizer input" % (reset, target[0], pin))
            sync = re.match(r"u_clkgen\.u_(\w+)_sync\.", target[0])
            if sync and SYNC_CLOCKS.get(sync.group(1)) != clock:
                failures.append("%s/%s is clocked by %s" % (target[0], pin, clock))
            resets[(reset, target[0], pin, clock)][corner_name] = float(slack)
    for reset, targets in RESET_TARGETS.items():
        reached = {(instance, pin) for (name, instance, pin, _clock) in resets if name == reset}
        for instance, pin in sorted(targets - reached):
            failures.append("%s does not reach %s/%s" % (reset, instance, pin))

    for corner_name, corner in (("slow", slow), ("fast", fast)):
        if len(corner["forwarded"]) != 5:
            failures.append("%s corner: %d forwarded clock ports, not 5" % (corner_name, len(corner["forwarded"])))

    # statements
    for corner_name, corner in (("slow", slow), ("fast", fast)):
        for pair in (("cfg", "car"), ("car", "cfg")):
            count = corner["paths"].get(pair)
            if count is None:
                failures.append("%s corner: no count of paths from %s to %s" % ((corner_name,) + pair))
            elif count:
                failures.append("%s corner: %d paths from clk_%s to clk_%s" % ((corner_name, count) + pair))
    allowed = []
    for command in exceptions:
        problem = check_exception(command)
        if problem:
            failures.append("exception between functional clocks: %s" % problem)
        else:
            allowed.append(command.split()[0])

    return listed, resets, allowed, failures


# ---------------------------------------------------------------------------
# Include
# ---------------------------------------------------------------------------

def figure_pair(figures, name, signed=False):
    cells = []
    for corner in ("slow", "fast"):
        value = figures.get((name, corner))
        cells.append("-" if value is None else ("%+.2f" if signed else "%.2f") % value)
    return " / ".join(cells)


def list_table(lines, header, widths, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + cell)
    lines.append("")


def render(listed, resets, allowed, slow, fast, generator):
    lines = [".. Generated by %s from the routed layout." % generator, ""]
    by_direction = defaultdict(list)
    for entry in listed:
        by_direction[entry["direction"]].append(entry)

    lines.append("The crossings of each direction are summarized below, with the worst figures of its")
    lines.append("register groups at the slow and fast corners. The scan chain ends, which meet a")
    lines.append("port, are counted as groups but left out of the figures. Slack is from the")
    lines.append("functional constraints with extracted parasitics. Skew is the late clock arrival")
    lines.append("at the capture register less that at the launch register. The skew summary leaves")
    lines.append("out the snapshot clock gate, whose clock pin lies ahead of the core tree's leaves.")
    lines.append("")
    summary = []
    for direction in DOMAIN_ORDER:
        entries = by_direction.get(direction, [])
        worst = {}
        for entry in entries:
            if entry["port"]:
                continue
            for key, value in entry["figures"].items():
                if key[0] != "skew" or entry["mechanism"] != GATE_ENABLE:
                    keep_worst(worst, key, value)
        summary.append(["%s to %s" % direction, str(len(entries)),
                        figure_pair(worst, "setup"), figure_pair(worst, "hold"),
                        figure_pair(worst, "skew", signed=True)])
    list_table(lines, ["Direction", "Groups", "Setup slack (ns) slow / fast",
                       "Hold slack (ns) slow / fast", "Skew (ns) slow / fast"],
               [22, 12, 22, 22, 22], summary)

    for direction in DOMAIN_ORDER:
        entries = sorted(by_direction.get(direction, []), key=lambda entry: (entry["launch"], entry["mechanism"]))
        if not entries:
            continue
        lines.append("Registers launched by %s and captured by %s are listed below. The register" % direction)
        lines.append("count is launch / capture.")
        lines.append("")
        rows = [["``%s``" % entry["launch"], "``%s``" % entry["capture"].replace("; ", "``, ``"),
                 entry["registers"], entry["mechanism"], figure_pair(entry["figures"], "setup"),
                 figure_pair(entry["figures"], "hold"), figure_pair(entry["figures"], "skew", signed=True)]
                for entry in entries]
        list_table(lines, ["Launch", "Capture", "Registers", "Mechanism", "Setup (ns)", "Hold (ns)",
                           "Skew (ns)"], [18, 24, 8, 20, 10, 10, 10], rows)

    lines.append("The reset inputs reach only the synchronizers of the clock generator, as listed")
    lines.append("below. The slack is against the 4.0 ns maximum delay.")
    lines.append("")
    rows = []
    for (reset, instance, pin, clock), slacks in sorted(resets.items()):
        rows.append(["``%s``" % reset, "``%s/%s``" % (instance, pin), clock,
                     " / ".join("%.2f" % slacks[corner] if corner in slacks else "-" for corner in ("slow", "fast"))])
    list_table(lines, ["Reset", "Register pin", "Clock", "Slack (ns) slow / fast"], [16, 44, 14, 26], rows)

    lines.append("The forwarded clocks reach their ports with the arrival times below, counted from")
    lines.append("the clk_core pin, early and late.")
    lines.append("")
    rows = []
    for port in sorted(slow["forwarded"]):
        cells = []
        for corner in (slow, fast):
            early, late = corner["forwarded"].get(port, (None, None))
            cells.append("-" if early is None else "%.2f / %.2f" % (early, late))
        rows.append(["``%s``" % port] + cells)
    list_table(lines, ["Port", "Arrival (ns) slow", "Arrival (ns) fast"], [40, 30, 30], rows)

    lines.append("No path runs between clk_cfg and clk_car, forwarded clocks included, in either")
    lines.append("direction at either corner. The functional constraints hold no multicycle path, no")
    lines.append("clock group and no disabled arc. Their other exceptions (%s) start at"
                 % ", ".join(sorted(set(allowed))))
    lines.append("the reset inputs.")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Comparison with the committed list
# ---------------------------------------------------------------------------

FIGURE_COLUMNS = {"Setup (ns)", "Hold (ns)", "Skew (ns)", "Slack (ns) slow / fast", "Arrival (ns) slow",
                  "Arrival (ns) fast"}


def parse_tables(text):
    """Rows of the crossing and reset tables, each with the direction that
    the sentence before its table names."""
    found = []
    direction = ""
    rows = None
    for line in text.splitlines() + ["."]:
        if line.startswith(".. list-table::"):
            rows = []
        elif rows is not None and line.startswith("   * - "):
            rows.append([line[7:]])
        elif rows is not None and line.startswith("     - "):
            rows[-1].append(line[7:])
        elif rows is not None and line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif rows is not None and line and not line.startswith("   :"):
            header = rows[0] if rows else []
            if "Launch" in header:
                found += [("crossing", direction, dict(zip(header, row))) for row in rows[1:]]
            elif "Reset" in header:
                found += [("reset", "", dict(zip(header, row))) for row in rows[1:]]
            elif "Port" in header:
                found += [("forwarded", "", dict(zip(header, row))) for row in rows[1:]]
            rows = None
            direction = ""
        named = re.search(r"launched by (\S+) and captured by (\S+)", line)
        if named:
            direction = "%s to %s" % named.groups()
    return found


def compare(new_text, old_text, tolerance):
    """Rows that differ, and figures that moved past the tolerance."""
    def keyed(text):
        rows = {}
        for kind, direction, row in parse_tables(text):
            identity = tuple((name, value) for name, value in row.items() if name not in FIGURE_COLUMNS)
            rows[(kind, direction, identity)] = row
        return rows

    def describe(key):
        kind, direction, identity = key
        text = "; ".join("%s %s" % (name, value) for name, value in identity)
        return "%s, %s" % (direction, text) if direction else text

    new_rows = keyed(new_text)
    old_rows = keyed(old_text)
    if not old_rows:
        return ["the committed list holds no tables"], []
    problems = []
    for key in sorted(set(new_rows) - set(old_rows)):
        problems.append("unlisted %s: %s" % (key[0].replace("reset", "reset path").replace("forwarded", "forwarded clock"),
                                             describe(key)))
    for key in sorted(set(old_rows) - set(new_rows)):
        problems.append("listed but not found: %s" % describe(key))

    drifts = []
    for key in sorted(set(new_rows) & set(old_rows)):
        now_row = new_rows[key]
        old_row = old_rows[key]
        for name in sorted(FIGURE_COLUMNS & set(now_row)):
            now = re.findall(r"[-+]?\d+\.\d+", now_row[name])
            before = re.findall(r"[-+]?\d+\.\d+", old_row.get(name, ""))
            if len(now) != len(before) or any(abs(float(a) - float(b)) > tolerance
                                              for a, b in zip(now, before)):
                drifts.append("%s: %s was %s, now %s"
                              % (describe(key), name, old_row.get(name), now_row[name]))
    return problems, drifts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sdc", required=True, help="constraints as written back by the timer")
    parser.add_argument("--output", required=True)
    parser.add_argument("--committed", help="list to compare against")
    parser.add_argument("--tolerance", type=float, default=0.05)
    arguments = parser.parse_args()

    slow = read_corner(arguments.slow)
    fast = read_corner(arguments.fast)
    exceptions = read_exceptions(arguments.sdc)
    listed, resets, allowed, failures = build(slow, fast, exceptions)
    text = render(listed, resets, allowed, slow, fast, "flow/crossing_list.py")
    with open(arguments.output, "w") as output:
        output.write(text)

    for failure in failures:
        print("FAIL %s" % failure)
    print("%d crossing groups, %d reset paths" % (len(listed), len(resets)))

    if arguments.committed:
        try:
            committed = open(arguments.committed).read()
        except OSError as error:
            print("FAIL cannot read the committed list: %s" % error)
            return 1
        problems, drifts = compare(text, committed, arguments.tolerance)
        for problem in problems:
            print("FAIL %s" % problem)
        for drift in drifts:
            print("FAIL figure moved by more than %.2f ns: %s" % (arguments.tolerance, drift))
        failures += problems + drifts
        if not problems and not drifts:
            print("the committed list matches, figures within %.2f ns" % arguments.tolerance)

    print("CROSSING LIST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
