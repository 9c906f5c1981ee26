#!/usr/bin/env python3
# ===========================================================================
# register_table.py - register groups by load enable, with enable duty
# ===========================================================================

import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict

UNIT_ORDER = ["u_compress", "u_store", "u_sched", "g_gearbox", "g_deframer", "u_reorder", "u_reseq",
              "u_restore", "u_regs", "u_clkgen", "u_txctx", "u_rxctx", "u_txbuf", "u_rob"]
KIND_TEXT = {"none": "none", "flop": "enable", "gate": "gate", "gate+flop": "gate and enable"}
NAME_ITEMS = 4

# Enables that the elaboration can only write as a long sum of its own
# conditions. Each text is the load condition as the RTL writes it, keyed
# by the unit (generate indices as [*]) and the group's register names.
RTL_ENABLES = {
    ("u_restore", "state"):
        "start | take_mark | open_append | (append & (state == ST_DISCARD)) | "
        "(lookup_done & (~lookup_hit | out_ready)) | header1_push",
    ("u_restore", "lookup_wait"):
        "start | (~take_mark & ~open_append & (state == ST_LOOKUP) & (~lookup_done | (lookup_hit & ~out_ready)))",
    ("u_restore", "hold_valid"):
        "start | take_mark | (open_append & frame_install & shift_short) | (lookup_done & ~lookup_hit) | "
        "(hold_close & ~(append & ((state == ST_OPEN) | (state == ST_DISCARD))) & "
        "(state != ST_LOOKUP) & (state != ST_HEADER))",
}

problems = []


def fail(text):
    problems.append(text)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def unit_key(unit):
    for position, prefix in enumerate(UNIT_ORDER):
        if unit.startswith(prefix):
            return (position, unit)
    return (len(UNIT_ORDER), unit)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def generic(text):
    return re.sub(r"\[\d+\]", "[*]", text)


# ---------------------------------------------------------------------------
# Synthesis netlist
# ---------------------------------------------------------------------------

def netlist_flops(path):
    flops = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")
    for line in open(path):
        found = pattern.match(line)
        if not found:
            continue
        cell, instance = found.groups()
        if not re.match(r"sg13g2_s?df", cell):
            continue
        named = re.match(r"(.+)\$_(DFFE?)_\w+_$", instance)
        if not named:
            fail("flop %s of synthesis has no register name" % instance)
            continue
        flops[named.group(1)] = named.group(2)
    return flops


def unit_report(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[1].isdigit() and fields[2].isdigit():
            counts[fields[0]] = int(fields[2])
    return counts


# ---------------------------------------------------------------------------
# Simulation logs
# ---------------------------------------------------------------------------

def read_run(path, window):
    text = open(path).read().splitlines()
    if "BENCH PASS" not in text:
        fail("%s does not end with BENCH PASS" % path)
    edges = {}
    loads = {}
    unknown = {}
    idle = None
    for line in text:
        fields = line.split()
        if fields[:2] == ["REGISTER", "CLOCK"] and int(fields[2]) == window:
            edges[fields[3]] = int(fields[4])
        elif fields[:2] == ["REGISTER", "ENABLE"] and int(fields[2]) == window:
            loads[int(fields[3])] = int(fields[4])
            unknown[int(fields[3])] = int(fields[5])
        elif fields[:2] == ["REGISTER", "IDLE"]:
            idle = (float(fields[2]), float(fields[3]))
    return {"path": path, "edges": edges, "loads": loads, "unknown": unknown, "idle": idle}


def duty(run, group):
    edges = run["edges"].get(group["clock"], 0)
    if edges == 0:
        fail("%s has no %s edge in its window" % (run["path"], group["clock"]))
        return None
    if group["kind"] == "none":
        return 1.0
    probe = group["probe"]
    if probe not in run["loads"]:
        fail("enable %d (group %d) not found in %s" % (probe, group["index"], run["path"]))
        return None
    if run["unknown"][probe]:
        fail("enable %d (group %d) unknown at %d edges in %s" %
             (probe, group["index"], run["unknown"][probe], run["path"]))
    return run["loads"][probe] / edges


# ---------------------------------------------------------------------------
# Group names
# ---------------------------------------------------------------------------

def split_bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def group_name(names, unit, widths, limit=NAME_ITEMS):
    bits = defaultdict(list)
    for name in names:
        base, index = split_bit(name[len(unit) + 1:])
        bits[base].append(index)
    pieces = defaultdict(lambda: [0, 0, []])
    for base, indices in bits.items():
        whole = len(indices) == widths[unit + "." + base]
        if whole or indices == [None]:
            text = base
        else:
            indices = sorted(i for i in indices if i is not None)
            if indices == list(range(indices[0], indices[-1] + 1)):
                text = "%s[%d:%d]" % (base, indices[-1], indices[0]) if len(indices) > 1 \
                    else "%s[%d]" % (base, indices[0])
            else:
                text = "%s (%d of %d bits)" % (base, len(indices), widths[unit + "." + base])
        piece = pieces[generic(text)]
        piece[0] += len(indices)
        piece[1] += 1
        piece[2].append(text)
    items = sorted(pieces.items(), key=lambda item: (-item[1][0], item[0]))
    texts = [pattern if count > 1 else members[0] for pattern, (_, count, members) in items]
    if limit and len(texts) > limit:
        return ", ".join(texts[:limit]) + " and %d more" % (len(texts) - limit)
    return ", ".join(texts)


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-test", default="gaps")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    elaboration = json.load(open(args.groups))
    groups = {group["index"]: group for group in elaboration["groups"]}
    resolved = elaboration["resolved"]
    flops = netlist_flops(args.netlist)

    # each flop of synthesis to its enable class
    placed = {}
    constants = []
    for name in flops:
        target = resolved.get(name)
        if target is None and "[" not in name:
            target = resolved.get(name + "[0]")
        if target is None:
            fail("flop %s of synthesis has no register in the elaboration" % name)
        elif target == "const":
            constants.append(name)
        else:
            placed[name] = target

    # A register that elaboration tied to a constant goes with the other
    # bits of its register, which share its load condition in the RTL.
    by_base = defaultdict(set)
    for name, target in placed.items():
        by_base[split_bit(name)[0]].add(target)
    constant_flops = set()
    for name in constants:
        targets = by_base.get(split_bit(name)[0], set())
        if len(targets) != 1:
            fail("constant flop %s has no single register group to join" % name)
            continue
        placed[name] = next(iter(targets))
        constant_flops.add(name)

    elaborated = set(elaboration["elaborated"])
    merged = sorted(name for name in placed if name not in constant_flops and name not in elaborated
                    and name + "[0]" not in elaborated)

    # elaborated flops that synthesis removed
    elaborated_only = []
    for name in elaboration["elaborated"]:
        if name not in flops and name + "[0]" not in flops:
            elaborated_only.append(name)
            if name not in elaboration["unused"]:
                fail("flop %s of the elaboration is read but missing in synthesis" % name)

    # Synthesis names a flop with a load enable $_DFFE_. Its enable nets have
    # no names, so only the presence of an enable is compared.
    differ = sorted(name for name, target in placed.items()
                    if (flops[name] == "DFFE") != ("flop" in groups[target]["kind"]))

    widths = Counter()
    for name in flops:
        widths[split_bit(name)[0]] += 1

    workload = read_run(args.workload, 0)
    idle = read_run(args.idle, 1)
    if idle["idle"] is None or idle["edges"].get("clk_core", 0) == 0:
        fail("%s has no idle window" % args.idle)
    probes_seen = len(workload["loads"])
    if probes_seen != elaboration["probes"]:
        fail("%d enables in %s, %d in the elaboration" % (probes_seen, args.workload, elaboration["probes"]))

    # rows
    members = defaultdict(list)
    for name, target in placed.items():
        members[(unit_of(name), target)].append(name)
    rows = []
    used_texts = set()
    for (unit, target), names in members.items():
        group = groups[target]
        enable = group["enable"].get(unit)
        if enable is None:
            other = sorted(group["enable"])[0]
            enable = group["enable"][other]
        title = group_name(names, unit, widths)
        origin = "elaboration"
        if (generic(unit), title) in RTL_ENABLES:
            enable = RTL_ENABLES[(generic(unit), title)]
            origin = "RTL"
            used_texts.add((generic(unit), title))
        gates = group["gates"].get(unit, [])
        rows.append({
            "unit": unit,
            "group": title,
            "registers": group_name(names, unit, widths, limit=None),
            "flops": len(names),
            "constant": sum(1 for name in names if name in constant_flops),
            "enable": enable if group["kind"] != "none" else "none, loaded at every edge",
            "origin": origin if group["kind"] != "none" else "elaboration",
            "kind": KIND_TEXT[group["kind"]],
            "clock": group["clock"],
            "gated": "yes" if group["gated"] else "no",
            "gates": ", ".join(gate[len(unit) + 1:] if gate.startswith(unit + ".") else gate for gate in gates),
            "workload": duty(workload, group),
            "idle": duty(idle, group),
            "source": ", ".join(group["source"][:2]),
        })
    rows.sort(key=lambda row: (unit_key(row["unit"]), -row["flops"], natural(row["group"])))
    for key in sorted(set(RTL_ENABLES) - used_texts):
        fail("RTL enable text for %s %s matches no group" % key)

    # totals
    total = sum(row["flops"] for row in rows)
    if total != len(flops):
        fail("table holds %d flops, synthesis %d" % (total, len(flops)))
    units = defaultdict(Counter)
    for row in rows:
        entry = units[row["unit"]]
        entry["flops"] += row["flops"]
        entry["enabled"] += row["flops"] if row["kind"] != "none" else 0
        entry["gated"] += row["flops"] if row["gated"] == "yes" else 0
        entry["workload"] += row["flops"] * (row["workload"] or 0)
        entry["idle"] += row["flops"] * (row["idle"] or 0)
    netlist_units = Counter(unit_of(name) for name in flops)
    for unit in set(units) | set(netlist_units):
        if units[unit]["flops"] != netlist_units[unit]:
            fail("unit %s: %d flops in the table, %d in synthesis" % (unit, units[unit]["flops"], netlist_units[unit]))
    if args.units:
        reported = unit_report(args.units)
        for unit, count in sorted(reported.items()):
            if unit != "total" and count != netlist_units[unit]:
                fail("unit %s: %d flops in the unit report, %d in the netlist" % (unit, count, netlist_units[unit]))
        if reported.get("total") is not None and reported["total"] != total:
            fail("unit report total %d, table %d" % (reported["total"], total))

    write_tsv(args.tsv, rows)
    enable_counts = (sum(1 for kind in flops.values() if kind == "DFFE"),
                     sum(1 for target in placed.values() if "flop" in groups[target]["kind"]))
    write_rst(args.rst, rows, units, idle, args, len(flops), constant_flops, merged, elaborated_only,
              enable_counts, differ)

    summary(rows, total, constant_flops, merged, elaborated_only, idle)
    print("load enable in synthesis %d, in the elaboration %d, different on %d flops" %
          (enable_counts[0], enable_counts[1], len(differ)))
    if problems:
        for text in problems:
            print("ERROR " + text)
        print("REGISTER TABLE FAIL")
        return 1
    print("REGISTER TABLE PASS")
    return 0


def percent(value):
    return "-" if value is None else "%.2f" % (100.0 * value)


def write_tsv(path, rows):
    columns = ["unit", "group", "flops", "constant", "enable", "origin", "kind", "clock", "gated", "gates",
               "workload", "idle", "source", "registers"]
    with open(path, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                if column in ("workload", "idle"):
                    value = "-" if value is None else "%.4f" % value
                values.append(str(value))
            stream.write("\t".join(values) + "\n")


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def write_rst(path, rows, units, idle, args, flop_count, constant_flops, merged, elaborated_only,
              enable_counts, differ):
    start, end = idle["idle"] or (0.0, 0.0)
    text = [
        "==============================",
        "Register groups by load enable",
        "==============================",
        "",
        "1. Groups",
        "=========",
        "",
        "A group holds the flops of one unit that load on one enable. The groups",
        "and their enables come from the elaborated RTL, the flops and their names",
        "from the synthesis netlist. An enable is written over the named nets of",
        "its unit, or as the RTL writes it where the derived form is too long to",
        "read. A gated group is clocked through a clock gate wrapper already, and",
        "its enable is then the gate enable.",
        "",
        "The workload duty is the share of the clock's rising edges at which the",
        "enable is asserted, from the end of the last power-on reset to the end of",
        "the workload run. The idle duty is taken in the %s run from carriers up" % args.idle_test,
        "to the first frame on s_axis (%.1f ns to %.1f ns, %d clk_core edges)." %
        (start, end, idle["edges"].get("clk_core", 0)),
        "Registers without an enable load at every edge of their clock and count",
        "at a duty of 1.",
        "",
        "The table below lists every group, unit by unit and biggest first.",
        "",
    ]
    lines = [[row["unit"], "``%s``" % row["group"], row["flops"],
              "``%s``" % row["enable"] if row["kind"] != "none" else row["enable"], row["clock"], row["gated"],
              percent(row["workload"]), percent(row["idle"])] for row in rows]
    text += rst_table(["Unit", "Registers", "Flops", "Enable", "Clock", "Gated", "Workload %", "Idle %"], lines)

    text += ["", "2. Units", "========", "",
             "The totals of each unit are given below, with duties weighted by flops.", ""]
    lines = []
    grand = Counter()
    for unit in sorted(units, key=unit_key):
        entry = units[unit]
        grand.update(entry)
        lines.append([unit, entry["flops"], entry["enabled"], entry["gated"],
                      percent(entry["workload"] / entry["flops"]), percent(entry["idle"] / entry["flops"])])
    lines.append(["total", grand["flops"], grand["enabled"], grand["gated"],
                  percent(grand["workload"] / grand["flops"]), percent(grand["idle"] / grand["flops"])])
    text += rst_table(["Unit", "Flops", "With enable", "Gated", "Workload %", "Idle %"], lines)

    sentences = ["The table holds %d flops, as many as the synthesis netlist." % flop_count]
    if constant_flops:
        sentences.append("%d of them are tied to a constant by the elaboration (%s) and stand with the other "
                         "bits of their register." % (len(constant_flops), names_of(constant_flops)))
    if merged:
        sentences.append("%d are merged by the elaboration with an equal flop (%s) and take its enable." %
                         (len(merged), names_of(merged)))
    if elaborated_only:
        sentences.append("The elaboration keeps %d flops that nothing reads and synthesis removes (%s)." %
                         (len(elaborated_only), ", ".join(elaborated_only)))
    sentences.append("Synthesis gives a load enable to %d flops, the elaboration to %d (flops behind a clock "
                     "gate alone have none in either), and they differ on %d flops%s." %
                     (enable_counts[0], enable_counts[1], len(differ),
                      " (%s)" % ", ".join(differ) if differ and len(differ) <= 8 else ""))
    text += ["", "3. Counts", "=========", ""] + textwrap.wrap(" ".join(sentences), 78)
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


def names_of(flops):
    return ", ".join(sorted(set(generic(split_bit(name)[0]) for name in flops)))


def summary(rows, total, constant_flops, merged, elaborated_only, idle):
    print("%d groups, %d flops, %d constant and %d merged in the elaboration" %
          (len(rows), total, len(constant_flops), len(merged)))
    for name in elaborated_only:
        print("elaboration only: %s" % name)
    if idle["idle"]:
        print("idle window %.1f ns to %.1f ns" % idle["idle"])


if __name__ == "__main__":
    sys.exit(main())
