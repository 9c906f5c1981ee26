#!/usr/bin/env python3
# ===========================================================================
# eco_plan.py - logic that a patched netlist adds to a release
# ===========================================================================

import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

import spare_check

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

# Simulation patterns. A quarter of them give every bit position one value
# across all registers and ports, so that equal vectors compare equal and
# comparators switch; the rest are independent.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SHARED = PATTERNS // 4
SHARED_MASK = (1 << SHARED) - 1


def liberty_cells(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)
    return outputs, functions


def python_function(text):
    # Liberty's !, * and + as Python's bitwise operators on pattern words;
    # the solver's terms read the same few operators
    if not re.fullmatch(r"[\w\s()!*+^]+", text):
        sys.exit("eco_plan: cannot read the function %r" % text)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    value = random.Random(seed).getrandbits(PATTERNS)
    found = re.search(r"\[(\d+)\]$", key[1]) if len(key) > 1 else None
    position = int(found.group(1)) if found else 0
    shared_seed = int.from_bytes(hashlib.sha256(("bit %d" % position).encode()).digest()[:8], "big")
    shared = random.Random(shared_seed).getrandbits(SHARED)
    return (value & ~SHARED_MASK & MASK) | shared


def register_name(name):
    # a register keeps its RTL name; the cell type suffix after '$' may change
    return name.split("$")[0]


def function_of(master):
    return re.sub(r"_\d+$", "", master)


class Netlist:
    def __init__(self, path, outputs, functions):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.outputs_of = outputs
        self.functions = functions
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        cell_pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
        for master, name, body in cell_pattern.findall(text):
            name = name.lstrip("\\")
            pins = {}
            for pin, net in pin_pattern.findall(body):
                net = net.strip().lstrip("\\")
                pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.keys = {}
        self.values = {}
        self.supports = {}

    def kind(self, name):
        master = self.cells[name][0]
        if TIE.match(master):
            return "tie"
        if MACRO.match(master) or SEQUENTIAL.match(master):
            return "leaf"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def input_pins(self, name):
        master, pins = self.cells[name]
        return [pin for pin in sorted(pins) if pin not in self.outputs_of[master]]

    # A net's source: through buffers to a gate, a leaf or a port
    def source(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            if self.kind(name) != "buffer":
                return net
            net = self.cells[name][1]["A"]
        return net

    # Structure key and simulation value of every net, from the leaves up
    def evaluate(self, net):
        net = self.source(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top not in self.driver:
                key = ("port", top) if top in self.inputs else ("floating", top)
                self.keys[top] = key
                self.values[top] = leaf_pattern(key)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            kind = self.kind(name)
            if kind == "tie":
                self.keys[top] = ("tie", master)
                self.values[top] = MASK if "hi" in master else 0
                stack.pop()
                continue
            if kind == "leaf":
                key = ("leaf", register_name(name), pin)
                self.keys[top] = key
                self.values[top] = leaf_pattern(key)
                stack.pop()
                continue
            sources = [self.source(pins[input_pin]) for input_pin in self.input_pins(name)]
            missing = [source for source in sources if source not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            inputs = tuple((input_pin, self.keys[source]) for input_pin, source in zip(self.input_pins(name), sources))
            self.keys[top] = hash(("gate", function_of(master), pin, inputs))
            code = self.functions.get((master, pin))
            if code is None:
                sys.exit("eco_plan: no function for %s/%s" % (master, pin))
            scope = dict((input_pin, self.values[source]) for input_pin, source in zip(self.input_pins(name), sources))
            self.values[top] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.keys[net], self.values[net]


# Exact comparison of two cones over every value of their leaves, where the
# leaves are few enough
EXHAUSTIVE = 12


def support(netlist, net, limit):
    cache = netlist.supports.setdefault(limit, {})
    if net in cache:
        return cache[net]
    cache[net] = support_of(netlist, net, limit)
    return cache[net]


def support_of(netlist, net, limit):
    leaves = set()
    seen = set()
    stack = [netlist.source(net)]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        key = netlist.keys[top]
        if not isinstance(key, int):
            if key[0] != "tie":
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        name = netlist.driver[top][0]
        pins = netlist.cells[name][1]
        stack.extend(netlist.source(pins[pin]) for pin in netlist.input_pins(name))
    return leaves


def cone_value(netlist, net, leaf_values, width):
    mask = (1 << width) - 1
    values = {}
    stack = [netlist.source(net)]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        key = netlist.keys[top]
        if not isinstance(key, int):
            values[top] = (mask if "hi" in key[1] else 0) if key[0] == "tie" else leaf_values[key]
            stack.pop()
            continue
        name, pin = netlist.driver[top]
        master, pins = netlist.cells[name]
        sources = [netlist.source(pins[input_pin]) for input_pin in netlist.input_pins(name)]
        missing = [source for source in sources if source not in values]
        if missing:
            stack.extend(missing)
            continue
        scope = dict((input_pin, values[source]) for input_pin, source in zip(netlist.input_pins(name), sources))
        values[top] = eval(netlist.functions[(master, pin)], {}, scope) & mask
        stack.pop()
    return values[netlist.source(net)]


def proven_equal(first, first_net, second, second_net):
    first_leaves = support(first, first_net, EXHAUSTIVE)
    second_leaves = support(second, second_net, EXHAUSTIVE)
    if first_leaves is None or second_leaves is None:
        return False
    leaves = sorted(first_leaves | second_leaves, key=repr)
    if len(leaves) > EXHAUSTIVE:
        return False
    width = 1 << len(leaves)
    leaf_values = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        value = 0
        for start in range(1 << index, width, period):
            value |= block << start
        leaf_values[leaf] = value
    return cone_value(first, first_net, leaf_values, width) == cone_value(second, second_net, leaf_values, width)


# Liberty function as an SMT-LIB term over its pin names
def smt_term(text, pins):
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return "(not %s)" % atom()
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def both():
        term = atom()
        while peek() == "*":
            take()
            term = "(and %s %s)" % (term, atom())
        return term

    def differ():
        term = both()
        while peek() == "^":
            take()
            term = "(xor %s %s)" % (term, both())
        return term

    def either():
        term = differ()
        while peek() == "+":
            take()
            term = "(or %s %s)" % (term, differ())
        return term

    return either()


# Exact comparison of two cones by a solver, kept open across queries so
# that every net is defined once: the nets differ for some value of the
# leaves unless the solver shows that they cannot. A time-out or an unknown
# answer counts as a difference.
SOLVER_SECONDS = 20


class Solver:
    def __init__(self, texts):
        self.texts = texts
        self.defined = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send("(set-option :timeout %d)" % (SOLVER_SECONDS * 1000))

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def define(self, netlist, net, prefix):
        stack = [netlist.source(net)]
        while stack:
            top = stack[-1]
            name = "|%s %s|" % (prefix, top)
            if name in self.defined:
                stack.pop()
                continue
            key = netlist.keys[top]
            if not isinstance(key, int):
                if key[0] == "tie":
                    term = "true" if "hi" in key[1] else "false"
                else:
                    leaf = "|leaf %s|" % "/".join(str(part) for part in key)
                    if leaf not in self.defined:
                        self.send("(declare-const %s Bool)" % leaf)
                        self.defined.add(leaf)
                    term = leaf
                self.send("(define-fun %s () Bool %s)" % (name, term))
                self.defined.add(name)
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            master, pins = netlist.cells[cell]
            sources = [netlist.source(pins[input_pin]) for input_pin in netlist.input_pins(cell)]
            missing = [source for source in sources if "|%s %s|" % (prefix, source) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            names = dict((input_pin, "|%s %s|" % (prefix, source))
                         for input_pin, source in zip(netlist.input_pins(cell), sources))
            self.send("(define-fun %s () Bool %s)" % (name, smt_term(self.texts[(master, pin)], names)))
            self.defined.add(name)
            stack.pop()
        return "|%s %s|" % (prefix, netlist.source(net))

    def equal(self, first, first_net, second, second_net):
        first_name = self.define(first, first_net, id(first))
        second_name = self.define(second, second_net, id(second))
        self.send("(push 1)")
        self.send("(assert (not (= %s %s)))" % (first_name, second_name))
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit("eco_plan: the solver answered %r" % answer)
        return answer == "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF of the release, whose cells the plan may use")
    parser.add_argument("--critical", action="append", default=[],
                        help="register name prefix whose input logic is marked timing-critical")
    args = parser.parse_args()

    outputs, texts = liberty_cells(args.liberty)
    functions = dict((key, python_function(text)) for key, text in texts.items())
    solver = Solver(texts)
    release = Netlist(args.release, outputs, functions)
    patched = Netlist(args.patched, outputs, functions)

    # Release nets by structure and by simulation value
    release_by_register = {}
    for name in release.cells:
        if release.kind(name) == "leaf":
            release_by_register[register_name(name)] = name
    by_key = {}
    # Only nets whose driving cell is still in the routed release can be
    # reused; placement and repair removed some of the synthesis' cells.
    units, die, placed = spare_check.read_def(args.layout)
    in_layout = set(name.replace("\\", "") for name, master, x, y, orientation in placed)

    by_value = defaultdict(list)
    for net in sorted(release.driver):
        source = release.source(net)
        if source in release.driver and release.driver[source][0] not in in_layout:
            continue
        key, value = release.evaluate(source)
        by_key.setdefault(key, source)
        if source not in by_value[value]:
            by_value[value].append(source)

    def release_reference(net):
        if net in release.driver:
            name, pin = release.driver[net]
            return "pin:%s/%s" % (name, pin)
        return "port:%s" % net

    # A patched net is found in the release by equal structure, or by an
    # equal simulation value that an exact comparison then confirms (every
    # value of a small cone's leaves, or the solver). Anything else is
    # copied from the patched netlist, which is always correct.
    def equal(first, first_net, second, second_net):
        if proven_equal(first, first_net, second, second_net):
            matches["proof"] += 1
            return True
        if support(first, first_net, EXHAUSTIVE) is not None and support(second, second_net, EXHAUSTIVE) is not None:
            return False
        matches["solver calls"] += 1
        if solver.equal(first, first_net, second, second_net):
            matches["solver"] += 1
            return True
        return False
    new_cells = {}
    new_order = []
    matches = defaultdict(int)

    def realize(net):
        net = patched.source(net)
        key, value = patched.evaluate(net)
        if isinstance(key, tuple) and key[0] == "tie":
            matches["tie"] += 1
            return "tie:%s" % ("1" if "hi" in key[1] else "0")
        if key in by_key:
            matches["structure"] += 1
            return release_reference(by_key[key])
        if isinstance(key, tuple) and key[0] == "leaf" and key[1] in release_by_register:
            matches["register"] += 1
            return "pin:%s/%s" % (release_by_register[key[1]], key[2])
        if isinstance(key, tuple) and key[0] == "port":
            return "port:%s" % key[1]
        for candidate in by_value.get(value, [])[:4]:
            if equal(patched, net, release, candidate):
                return release_reference(candidate)
        if net not in patched.driver:
            sys.exit("eco_plan: no source for patched net %s" % net)
        name, pin = patched.driver[net]
        if patched.kind(name) == "leaf":
            return "new:%s/%s" % (name, pin)
        if name not in new_cells:
            master, pins = patched.cells[name]
            new_cells[name] = None
            refs = {}
            for input_pin in patched.input_pins(name):
                refs[input_pin] = realize(pins[input_pin])
            new_cells[name] = (master, refs)
            new_order.append(name)
        return "new:%s/%s" % (name, pin)

    def changed(release_net, patched_net):
        release_key, release_value = release.evaluate(release_net)
        patched_key, patched_value = patched.evaluate(patched_net)
        if release_key == patched_key:
            return False
        if release_value != patched_value:
            return True
        return not equal(release, release_net, patched, patched_net)

    connections = []
    new_leaves = []
    for name in sorted(patched.cells):
        if patched.kind(name) != "leaf":
            continue
        master, pins = patched.cells[name]
        release_name = release_by_register.get(register_name(name))
        if release_name is None:
            refs = dict((pin, realize(pins[pin])) for pin in patched.input_pins(name))
            new_leaves.append((name, master, refs))
            continue
        release_pins = release.cells[release_name][1]
        for pin in patched.input_pins(name):
            if pin not in release_pins or changed(release_pins[pin], pins[pin]):
                connections.append((release_name, pin, realize(pins[pin])))
    for port in sorted(patched.outputs):
        if changed(port, port):
            connections.append(("port", port, realize(port)))

    # Release registers that the patched netlist no longer has
    patched_registers = set(register_name(name) for name in patched.cells if patched.kind(name) == "leaf")
    gone = sorted(name for name in release.cells
                  if release.kind(name) == "leaf" and register_name(name) not in patched_registers)

    # New gates in the input logic of the critical registers
    critical = set()
    queue = [ref for name, pin, ref in connections if name.startswith(tuple(args.critical))]
    while queue:
        ref = queue.pop()
        found = re.match(r"new:(.*)/\w+$", ref)
        if not found or found.group(1) not in new_cells or found.group(1) in critical:
            continue
        critical.add(found.group(1))
        queue.extend(new_cells[found.group(1)][1].values())

    with open(args.plan, "w") as plan:
        plan.write("# kind\tname\tmaster\tpins\n")
        for name in new_order:
            master, refs = new_cells[name]
            kind = "critical" if name in critical else "gate"
            plan.write("%s\t%s\t%s\t%s\n" % (kind, name, master, " ".join("%s=%s" % item for item in sorted(refs.items()))))
        for name, master, refs in new_leaves:
            plan.write("leaf\t%s\t%s\t%s\n" % (name, master, " ".join("%s=%s" % item for item in sorted(refs.items()))))
        for name, pin, ref in connections:
            plan.write("connect\t%s\t%s\t%s\n" % (name, pin, ref))
        for name in gone:
            plan.write("gone\t%s\t%s\t-\n" % (name, release.cells[name][0]))

    print("eco_plan: %d new gates (%d critical), %d new registers, %d changed endpoints, %d registers gone"
          % (len(new_order), len(critical), len(new_leaves), len(connections), len(gone)))
    print("eco_plan: nets found in the release by " + ", ".join("%s %d" % item for item in sorted(matches.items())))
    masters = defaultdict(int)
    for name in new_order:
        masters[function_of(new_cells[name][0])] += 1
    print("eco_plan: gates by function: " + ", ".join("%s %d" % item for item in sorted(masters.items())))
    units = defaultdict(int)
    for name in new_order:
        units[name.split(".")[0] if "." in name else "(top level)"] += 1
    print("eco_plan: gates by unit: " + ", ".join("%s %d" % item for item in sorted(units.items())))


if __name__ == "__main__":
    main()
