# ===========================================================================
# register_monitor.py - register groups by load enable, and their monitor
# ===========================================================================

# Yosys runs this script without arguments (yosys -y), so its inputs come
# from the environment.

import json
import os
from collections import defaultdict

from pyosys import libyosys as ys

TOP = os.environ["REGISTER_TOP"]
FILES = os.environ["REGISTER_FILES"].split()
LIBS = os.environ["REGISTER_LIBS"].split()
OUT = os.environ["REGISTER_OUT"]

CLOCK_ROOTS = {
    "u_clkgen.u_core_mux.u_mux": "clk_core",
    "u_clkgen.u_cfg_mux.u_mux": "clk_cfg",
    "u_clkgen.u_car_mux.u_mux": "clk_car",
}
CLOCKS = ["clk_core", "clk_cfg", "clk_car"]
GATE_CELL = "sg13g2_slgcp_1"
CARRIERS_UP = "u_sched.car_up"
EXPRESSION_DEPTH = 8


def port(name):
    return ys.IdString("\\" + name)


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

design = ys.Design()
ys.run_pass("read_liberty -lib " + " ".join(LIBS), design)
ys.run_pass("read_slang --top %s %s" % (TOP, " ".join(FILES)), design)
ys.run_pass("hierarchy -top " + TOP, design)
ys.run_pass("proc", design)
ys.run_pass("chformal -remove", design)

# Synchronous resets stay in the data path, so that the enable of a register
# is its whole load condition, reset included.
ys.run_pass("opt -nosdff", design)
ys.run_pass("memory -nomap", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt -nosdff", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
blackboxes = {name.str(): mod for name, mod in design.modules_.items() if mod.get_blackbox_attribute()}

# ---------------------------------------------------------------------------
# Arrays written on several clocks
# ---------------------------------------------------------------------------

# memory_map leaves an array whose write ports run on different clocks, as
# the arrays with one clock gate per element do, so its flops would have no
# register. Each element that one port writes at a fixed address becomes a
# register of its own on that port's clock, named as memory_map and
# synthesis name it (fifo_data[3]), and each read port a mux of them.


def memory_fail(memory, text):
    raise SystemExit("array %s: %s" % (memory[1:], text))


def slice_of(cell, name, number, width):
    return cell.getPort(port(name)).extract(number * width, width)


for cell in [cell for cell in module.cells_.values() if cell.type.str() == "$mem_v2"]:
    memory = cell.getParam(port("MEMID")).decode_string()
    width = cell.getParam(port("WIDTH")).as_int()
    first = cell.getParam(port("OFFSET")).as_int()
    size = cell.getParam(port("SIZE")).as_int()
    address_bits = cell.getParam(port("ABITS")).as_int()
    if not cell.getParam(port("WR_CLK_ENABLE")).is_fully_ones() or \
            not cell.getParam(port("WR_CLK_POLARITY")).is_fully_ones():
        memory_fail(memory, "a write port is not on a rising clock edge")
    if cell.getParam(port("RD_CLK_ENABLE")).as_bool():
        memory_fail(memory, "a read port is clocked")
    if first != 0:
        memory_fail(memory, "the elements start at %d, not 0" % first)

    # element registers
    writers = {}
    for number in range(cell.getParam(port("WR_PORTS")).as_int()):
        address = slice_of(cell, "WR_ADDR", number, address_bits)
        if not address.is_fully_const():
            memory_fail(memory, "write port %d has a variable address" % number)
        if address.as_int() in writers:
            memory_fail(memory, "element %d has more than one write port" % address.as_int())
        writers[address.as_int()] = number
    if sorted(writers) != list(range(size)):
        memory_fail(memory, "not every element has a write port of its own")

    elements = {}
    for address, number in sorted(writers.items()):
        name = ys.IdString("%s[%d]" % (memory, address))
        if module.wire(name) is not None:
            memory_fail(memory, "a net is already named %s" % name.str()[1:])
        elements[address] = ys.SigSpec(module.addWire(name, width))
        clock = slice_of(cell, "WR_CLK", number, 1)
        data = slice_of(cell, "WR_DATA", number, width)
        enable = slice_of(cell, "WR_EN", number, width)
        flop_name = ys.IdString("$register_element%s[%d]" % (memory, address))
        if enable.is_fully_ones():
            flop = module.addDff(flop_name, clock, data, elements[address])
        elif enable == enable.extract(0, 1).repeat(width):
            flop = module.addDffe(flop_name, clock, enable.extract(0, 1), data, elements[address])
        else:
            memory_fail(memory, "write port %d enables part of an element" % number)
        flop.set_src_attribute(cell.get_src_attribute())

    # read ports
    for number in range(cell.getParam(port("RD_PORTS")).as_int()):
        address = slice_of(cell, "RD_ADDR", number, address_bits)
        data = slice_of(cell, "RD_DATA", number, width)
        if address.is_fully_const():
            module.connect(data, elements[address.as_int()])
            continue
        select_bits = address_bits
        while address.extract(select_bits - 1, 1).as_bit().data == ys.State.S0:
            select_bits -= 1
        if (1 << (select_bits - 1)) >= size:
            memory_fail(memory, "read port %d has address bits beyond its elements" % number)
        words = ys.SigSpec()
        for word in range(1 << select_bits):
            words.append(elements.get(word, ys.SigSpec(ys.State.Sx, width)))
        module.addBmux(ys.IdString("$register_read%s[%d]" % (memory, number)), words,
                       address.extract(0, select_bits), data)
    module.remove(cell)

# ---------------------------------------------------------------------------
# Net aliases
# ---------------------------------------------------------------------------


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


parent = {}


def find(key):
    while parent.get(key, key) != key:
        parent[key] = parent.get(parent[key], parent[key])
        key = parent[key]
    return key


def union(left, right):
    left, right = find(left), find(right)
    if left == right:
        return
    # constants stay roots
    if right[0] == "const":
        left, right = right, left
    parent[right] = left


for left, right in module.connections():
    for a, b in zip(left.bits(), right.bits()):
        union(bit_key(a), bit_key(b))


def root(bit):
    return find(bit_key(bit))


def bit_name(wire, offset):
    name = wire.name.str()[1:]
    if wire.width == 1:
        return name
    return "%s[%d]" % (name, wire.to_hdl_index(offset))


public_names = defaultdict(list)
wires = {}
for name, wire in module.wires_.items():
    wires[name.str()] = wire
    if name.str().startswith("\\"):
        for offset in range(wire.width):
            public_names[find((name.str(), offset))].append((wire, offset))

# ---------------------------------------------------------------------------
# Drivers
# ---------------------------------------------------------------------------


def is_output(cell, port_name):
    kind = cell.type.str()
    if kind in blackboxes:
        wire = blackboxes[kind].wire(port_name)
        return wire is not None and wire.port_output
    return cell.output(port_name)


driver = {}
for name, cell in module.cells_.items():
    for port_name, signal in cell.connections_.items():
        if not is_output(cell, port_name):
            continue
        for index, bit in enumerate(signal.bits()):
            if bit.wire is not None:
                driver[root(bit)] = (cell, port_name.str(), index)


# A low-active enable is named after the inverter output, where it has a name.
inverse = {}
for name, cell in module.cells_.items():
    if cell.type.str() in ("$not", "$logic_not") and cell.getPort(port("A")).size() == 1:
        inverse[root(list(cell.getPort(port("A")).bits())[0])] = root(list(cell.getPort(port("Y")).bits())[0])


def cell_name(cell):
    name = cell.name.str()
    return name[1:] if name.startswith("\\") else name


def trace_clock(bit):
    gates = []
    key = root(bit)
    while True:
        if key not in driver:
            raise SystemExit("clock net %s has no driver" % (key,))
        cell, port_name, _ = driver[key]
        name = cell_name(cell)
        if name in CLOCK_ROOTS:
            return CLOCK_ROOTS[name], gates
        if cell.type.str() == "\\" + GATE_CELL:
            gates.append(cell)
            key = root(cell.getPort(port("CLK")).bits()[0])
            continue
        raise SystemExit("clock net %s ends at %s (%s)" % (key, name, cell.type.str()))


# ---------------------------------------------------------------------------
# Enable expressions
# ---------------------------------------------------------------------------

# An enable is written back as a Boolean expression over the nearest named
# nets of its unit. The names of wrapper ports (a clock gate's enable, say)
# are passed through, because they say nothing of the condition.

COMPARE = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
NEGATED = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", "<=": ">", ">": "<="}
ARITHMETIC = {"$add": "+", "$sub": "-", "$xor": "^", "$and": "&", "$or": "|"}


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def short(name, unit):
    return name[len(unit) + 1:] if name.startswith(unit + ".") else name


def stop_name(key, unit):
    local = []
    top = []
    for wire, offset in public_names.get(key, []):
        name = wire.name.str()[1:]
        if name.startswith(unit + ".") and "." not in short(name, unit).replace("].", "]"):
            local.append((wire, offset))
        elif "." not in name:
            top.append((wire, offset))
    if not local and not top:
        return None
    return min(local or top, key=lambda n: (len(n[0].name.str()), n[0].name.str()))


def any_name(key, unit):
    names = public_names.get(key, [])
    if not names:
        return None
    local = [n for n in names if n[0].name.str()[1:].startswith(unit + ".")]
    return min(local or names, key=lambda n: (len(n[0].name.str()), n[0].name.str()))


def named_bit(named, unit):
    wire, offset = named
    name = short(wire.name.str()[1:], unit)
    return name if wire.width == 1 else "%s[%d]" % (name, wire.to_hdl_index(offset))


def var_node(named, unit):
    if named is None:
        return ("var", "...", None)
    wire, offset = named
    vector = None
    if wire.width > 1 and not wire.upto:
        vector = (short(wire.name.str()[1:], unit), wire.width, wire.start_offset, offset)
    return ("var", named_bit(named, unit), vector)


def constant(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit.endswith("1"):
            value |= 1 << index
        elif not bit.endswith("0"):
            return None
    return value


def vector_text(signal, unit, depth):
    bits = list(signal.bits())
    keys = [root(bit) for bit in bits]
    if all(key[0] == "const" for key in keys):
        value = constant([key[1] for key in keys])
        return "%d'bx" % len(keys) if value is None else "%d'd%d" % (len(keys), value)

    # whole output of one cell
    first = driver.get(keys[0])
    if first and all(driver.get(k, (None,))[0] is first[0] for k in keys) and \
            not any(stop_name(k, unit) for k in keys):
        cell = first[0]
        if cell.getPort(ys.IdString(first[1])).size() == len(keys) and cell.type.str() in ARITHMETIC:
            a = vector_text(cell.getPort(port("A")), unit, depth - 1)
            b = vector_text(cell.getPort(port("B")), unit, depth - 1)
            return "(%s %s %s)" % (a, ARITHMETIC[cell.type.str()], b)

    # slices of named wires, low bits first
    pieces = []
    for key in keys:
        named = stop_name(key, unit) or any_name(key, unit)
        if key[0] == "const":
            pieces.append(("text", "1'b1" if key[1].endswith("1") else "1'b0", None))
        elif named is None:
            pieces.append(("text", render(bit_node(key, unit, depth - 1)), None))
        else:
            pieces.append(("wire", named[0], named[1]))
    parts = []
    index = 0
    while index < len(pieces):
        kind, item, offset = pieces[index]
        if kind != "wire":
            parts.append(item)
            index += 1
            continue
        end = index
        while (end + 1 < len(pieces) and pieces[end + 1][0] == "wire" and pieces[end + 1][1] is item
               and pieces[end + 1][2] == pieces[end][2] + 1):
            end += 1
        name = short(item.name.str()[1:], unit)
        low = item.to_hdl_index(offset)
        high = item.to_hdl_index(pieces[end][2])
        if offset == 0 and pieces[end][2] == item.width - 1:
            parts.append(name)
        elif low == high:
            parts.append("%s[%d]" % (name, low))
        else:
            parts.append("%s[%d:%d]" % (name, high, low))
        index = end + 1
    return parts[0] if len(parts) == 1 else "{" + ", ".join(reversed(parts)) + "}"


def bit_nodes(signal, unit, depth):
    return [bit_node(root(bit), unit, depth) for bit in signal.bits()]


def bit_node(key, unit, depth):
    if key[0] == "const":
        return ("const", 1 if key[1].endswith("1") else 0)
    named = stop_name(key, unit)
    if named is not None:
        return var_node(named, unit)
    if key in inverse and stop_name(inverse[key], unit) is not None:
        return ("not", var_node(stop_name(inverse[key], unit), unit))
    if key not in driver or depth <= 0:
        return var_node(any_name(key, unit), unit)
    cell, port_name, index = driver[key]
    kind = cell.type.str()
    if kind not in COMPARE and kind not in ("$not", "$logic_not", "$and", "$or", "$logic_and",
                                            "$logic_or", "$reduce_or", "$reduce_bool",
                                            "$reduce_and", "$mux"):
        named = any_name(key, unit)
        if named is not None:
            return var_node(named, unit)
    return cell_node(cell, index, unit, depth - 1)


def cell_node(cell, index, unit, depth):
    kind = cell.type.str()
    a = cell.getPort(port("A")) if cell.hasPort(port("A")) else None
    b = cell.getPort(port("B")) if cell.hasPort(port("B")) else None
    if kind in ("$not", "$and", "$or") and a.size() > 1:
        a = a.extract(index, 1)
        b = b.extract(index, 1) if b is not None else None
    if kind == "$not":
        return ("not", bit_node(root(list(a.bits())[0]), unit, depth))
    if kind in ("$and", "$or"):
        items = [bit_node(root(list(a.bits())[0]), unit, depth), bit_node(root(list(b.bits())[0]), unit, depth)]
        return (kind[1:], items)
    if kind in ("$reduce_or", "$reduce_bool", "$logic_or"):
        items = bit_nodes(a, unit, depth) + (bit_nodes(b, unit, depth) if b is not None else [])
        if kind == "$logic_or":
            items = [("or", bit_nodes(a, unit, depth)), ("or", bit_nodes(b, unit, depth))]
        return ("or", items)
    if kind in ("$reduce_and", "$logic_and"):
        if kind == "$logic_and":
            return ("and", [("or", bit_nodes(a, unit, depth)), ("or", bit_nodes(b, unit, depth))])
        return ("and", bit_nodes(a, unit, depth))
    if kind == "$logic_not":
        return ("not", ("or", bit_nodes(a, unit, depth)))
    if kind in ("$eq", "$ne"):
        keys_a = [root(bit) for bit in a.bits()]
        keys_b = [root(bit) for bit in b.bits()]
        value = constant([k[1] for k in keys_b]) if all(k[0] == "const" for k in keys_b) else None
        named_vector = len(set(id(n[0]) for n in (any_name(k, unit) for k in keys_a) if n)) == 1 and \
            all(any_name(k, unit) for k in keys_a) and len(keys_a) > 1
        if value is not None and not named_vector:
            literals = []
            for position, key in enumerate(keys_a):
                node = bit_node(key, unit, depth)
                literals.append(node if value >> position & 1 else ("not", node))
            node = ("and", literals)
            return node if kind == "$eq" else ("not", node)
    if kind in COMPARE:
        return ("compare", vector_text(a, unit, depth), COMPARE[kind], vector_text(b, unit, depth))
    if kind == "$mux":
        s = bit_node(root(list(cell.getPort(port("S")).bits())[0]), unit, depth)
        a_node = bit_node(root(list(a.bits())[index]), unit, depth)
        b_node = bit_node(root(list(b.bits())[index]), unit, depth)
        return ("or", [("and", [s, b_node]), ("and", [("not", s), a_node])])
    return ("var", "%s(%s)" % (kind.lstrip("$\\"), cell_name(cell)), None)


def simplify(node):
    kind = node[0]
    if kind == "not":
        inner = simplify(node[1])
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        if inner[0] == "not":
            return inner[1]
        if inner[0] == "compare":
            return ("compare", inner[1], NEGATED[inner[2]], inner[3])
        if inner[0] in ("and", "or"):
            return simplify(("or" if inner[0] == "and" else "and", [("not", item) for item in inner[1]]))
        return ("not", inner)
    if kind not in ("and", "or"):
        return node
    unit_value, zero_value = (1, 0) if kind == "and" else (0, 1)
    items = []
    for item in node[1]:
        item = simplify(item)
        if item[0] == kind:
            items.extend(item[1])
        elif item == ("const", unit_value):
            continue
        elif item == ("const", zero_value):
            return item
        elif item not in items:
            items.append(item)
    other = "or" if kind == "and" else "and"
    # absorption: x & (x | y) is x
    items = [item for item in items
             if not (item[0] == other and any(inner in items for inner in item[1]))]
    # a literal in every term of the other kind is taken out
    if len(items) > 1 and all(item[0] == other for item in items):
        common = [inner for inner in items[0][1] if all(inner in item[1] for item in items[1:])]
        if common:
            rest = [(other, [inner for inner in item[1] if inner not in common]) for item in items]
            return simplify((other, common + [(kind, rest)]))
    for item in items:
        if ("not", item) in items:
            return ("const", zero_value)
    if not items:
        return ("const", unit_value)
    return items[0] if len(items) == 1 else (kind, items)


# Bits of one named vector become one comparison of its slice.
def vector_terms(kind, items):
    literals = defaultdict(list)
    for item in items:
        positive = item[0] == "var"
        bit = item if positive else item[1] if item[0] == "not" else None
        if bit is not None and bit[0] == "var" and bit[2] is not None:
            name, width, start, offset = bit[2]
            literals[(name, width, start)].append((offset, positive, item))
    taken = set()
    terms = []
    for (name, width, start), bits in literals.items():
        bits.sort()
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            if bit is not None and bit[0] == run[-1][0] + 1:
                run.append(bit)
                continue
            if len(run) > 1:
                low, high = run[0][0], run[-1][0]
                if low == 0 and high == width - 1:
                    text = name
                else:
                    text = "%s[%d:%d]" % (name, start + high, start + low)
                size = high - low + 1
                if kind == "and":
                    value = sum(1 << (offset - low) for offset, positive, _ in run if positive)
                    terms.append(("compare", text, "==", "%d'd%d" % (size, value)))
                elif all(positive for _, positive, _ in run):
                    terms.append(("var", "|" + text, None))
                else:
                    value = sum(1 << (offset - low) for offset, positive, _ in run if not positive)
                    terms.append(("compare", text, "!=", "%d'd%d" % (size, value)))
                taken.update(id(item) for _, _, item in run)
            run = [bit]
    return [item for item in items if id(item) not in taken] + terms


def term_node(key, polarity, unit):
    if polarity:
        return bit_node(key, unit, EXPRESSION_DEPTH)
    if key in inverse and stop_name(inverse[key], unit) is not None:
        return var_node(stop_name(inverse[key], unit), unit)
    return ("not", bit_node(key, unit, EXPRESSION_DEPTH))


def regroup(node):
    if node[0] == "not":
        return ("not", regroup(node[1]))
    if node[0] not in ("and", "or"):
        return node
    items = vector_terms(node[0], [regroup(item) for item in node[1]])
    return items[0] if len(items) == 1 else (node[0], items)


def render(node, outer=None):
    kind = node[0]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "var":
        return node[1]
    if kind == "compare":
        return "(%s %s %s)" % (node[1], node[2], node[3])
    if kind == "not":
        return "~" + render(node[1], "not")
    text = (" & " if kind == "and" else " | ").join(render(item, kind) for item in node[1])
    return text if outer is None else "(" + text + ")"


# ---------------------------------------------------------------------------
# Flops by enable class
# ---------------------------------------------------------------------------

FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe")

classes = {}
class_list = []
flop_class = {}
elaborated = []
for name, cell in module.cells_.items():
    kind = cell.type.str()
    if not cell.is_builtin_ff():
        continue
    if kind not in FLOP_TYPES:
        raise SystemExit("flop %s of type %s is not handled" % (cell_name(cell), kind))
    if not cell.getParam(port("CLK_POLARITY")).as_bool():
        raise SystemExit("flop %s is clocked on the falling edge" % cell_name(cell))

    q_bits = cell.getPort(port("Q")).bits()
    unit = unit_of(q_bits[0].wire.name.str()[1:])
    clock, gates = trace_clock(cell.getPort(port("CLK")).bits()[0])
    if len(gates) > 1:
        raise SystemExit("flop %s sits behind %d clock gates" % (cell_name(cell), len(gates)))

    terms = []
    for gate in gates:
        terms.append(("gate", root(gate.getPort(port("GATE")).bits()[0]), True))
    if kind in ("$dffe", "$adffe"):
        polarity = cell.getParam(port("EN_POLARITY")).as_bool()
        terms.append(("flop", root(cell.getPort(port("EN")).bits()[0]), polarity))
    identity = (clock, tuple(terms))

    if identity not in classes:
        classes[identity] = {
            "index": len(class_list),
            "clock": clock,
            "gated": bool(gates),
            "gates": set(),
            "kind": "+".join(source for source, _, _ in terms) or "none",
            "source": set(),
            "terms": terms,
        }
        class_list.append(classes[identity])
    entry = classes[identity]
    entry["source"].add(cell.get_src_attribute())
    entry["gates"].update(cell_name(gate) for gate in gates)
    for bit in q_bits:
        flop_class[root(bit)] = entry["index"]
        elaborated.append(bit_name(bit.wire, bit.offset))

# ---------------------------------------------------------------------------
# Flops that nothing reads
# ---------------------------------------------------------------------------

# Walked back from the outputs and the macro inputs, bit by bit through
# bitwise cells and flops, so that a register read only by its own next
# value counts as unused, as synthesis counts it.
BITWISE = ("$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux")
live = set()
pending = []


def mark(bit):
    key = root(bit)
    if key[0] != "const" and key not in live:
        live.add(key)
        pending.append(key)


for name, wire in module.wires_.items():
    if wire.port_output:
        for offset in range(wire.width):
            mark(ys.SigBit(wire, offset))
for name, cell in module.cells_.items():
    if cell.type.str().startswith("\\RM_"):
        for port_name, signal in cell.connections_.items():
            if not is_output(cell, port_name):
                for bit in signal.bits():
                    mark(bit)

while pending:
    key = pending.pop()
    if key not in driver:
        continue
    cell, port_name, index = driver[key]
    kind = cell.type.str()
    for input_name, signal in cell.connections_.items():
        if is_output(cell, input_name):
            continue
        bits = list(signal.bits())
        per_bit = (kind in BITWISE and input_name.str() in ("\\A", "\\B")) or \
            (cell.is_builtin_ff() and input_name.str() == "\\D")
        for bit in ([bits[index]] if per_bit and len(bits) > index else bits):
            mark(bit)

unused = []
for name, cell in module.cells_.items():
    if cell.is_builtin_ff():
        for bit in cell.getPort(port("Q")).bits():
            if root(bit) not in live:
                unused.append(bit_name(bit.wire, bit.offset))

# ---------------------------------------------------------------------------
# Probes for the simulation
# ---------------------------------------------------------------------------

# Each enable class with a load condition gets one bit of register_enable,
# so that the monitor reads lag_top's own nets and never a flattened name.
probes = [entry for entry in class_list if entry["kind"] != "none"]
enable_wire = module.addWire(port("register_enable"), max(len(probes), 1))
for number, entry in enumerate(probes):
    entry["probe"] = number
    signals = []
    for source, key, polarity in entry["terms"]:
        bit = ys.SigSpec(wires[key[0]], key[1], 1) if key[0] != "const" else ys.SigSpec(key[1].endswith("1"), 1)
        if not polarity:
            inverted = module.addWire(ys.IdString("$register_enable_not_%d" % number), 1)
            module.addNot(ys.IdString("$register_enable_inv_%d" % number), bit, ys.SigSpec(inverted))
            bit = ys.SigSpec(inverted)
        signals.append(bit)
    target = ys.SigSpec(enable_wire, number, 1)
    if len(signals) == 1:
        module.connect(target, signals[0])
    else:
        module.addAnd(ys.IdString("$register_enable_and_%d" % number), signals[0], signals[1], target)

clock_wire = module.addWire(port("register_clock"), len(CLOCKS))
for name, cell in module.cells_.items():
    if cell_name(cell) in CLOCK_ROOTS:
        number = CLOCKS.index(CLOCK_ROOTS[cell_name(cell)])
        module.connect(ys.SigSpec(clock_wire, number, 1), cell.getPort(port("X")))

carriers_wire = module.addWire(port("register_carriers_up"), 1)
module.connect(ys.SigSpec(carriers_wire), ys.SigSpec(wires["\\" + CARRIERS_UP]))

module.fixup_ports()
# write_verilog has no syntax for these cells
ys.run_pass("bwmuxmap", design)
ys.run_pass("bmuxmap", design)
ys.run_pass("demuxmap", design)
ys.run_pass("write_verilog -noattr %s/register_netlist.v" % OUT, design)

# ---------------------------------------------------------------------------
# Monitor
# ---------------------------------------------------------------------------

lines = [
    "// " + "=" * 75,
    "// register_monitor.sv - load enable counts of every register group",
    "// " + "=" * 75,
    "",
    "module register_monitor (",
    "    input wire [%d:0] clock," % (len(CLOCKS) - 1),
    "    input wire [%d:0] enable," % (max(len(probes), 1) - 1),
    "    input wire        reset_n,",
    "    input wire        carriers_up,",
    "    input wire        frame_valid",
    ");",
    "",
    "    longint edges   [2][%d];" % len(CLOCKS),
    "    longint loads   [2][%d];" % max(len(probes), 1),
    "    longint unknown [2][%d];" % max(len(probes), 1),
    "    bit     idle_open;",
    "    bit     idle_done;",
    "    realtime idle_from;",
    "    realtime idle_until;",
    "",
    "    // Counts restart at every reset, so that they cover the run from the",
    "    // last power-on reset. The idle window runs from carriers up to the first",
    "    // frame on s_axis. Its flags change only after the clk_core edge is",
    "    // counted, and the divided clocks rise later in the same time step, so",
    "    // that the window does not depend on the order of the blocks.",
    "    always @(posedge clock[0]) begin",
    "        if (reset_n !== 1'b1) begin",
    "            edges     = '{default: '{default: 0}};",
    "            loads     = '{default: '{default: 0}};",
    "            unknown   = '{default: '{default: 0}};",
    "            idle_open = 1'b0;",
    "            idle_done = 1'b0;",
    "        end else begin",
    "            count(0, 0);",
    "            if (idle_open)",
    "                count(1, 0);",
    "            if (!idle_done && frame_valid === 1'b1) begin",
    "                idle_done  = 1'b1;",
    "                idle_open  = 1'b0;",
    "                idle_until = $realtime;",
    "            end else if (!idle_done && !idle_open && carriers_up === 1'b1) begin",
    "                idle_open = 1'b1;",
    "                idle_from = $realtime;",
    "            end",
    "        end",
    "    end",
]
for number, clock in enumerate(CLOCKS[1:], 1):
    lines += [
        "",
        "    // %s" % clock,
        "    always @(posedge clock[%d]) begin" % number,
        "        if (reset_n === 1'b1) begin",
        "            count(0, %d);" % number,
        "            if (idle_open)",
        "                count(1, %d);" % number,
        "        end",
        "    end",
    ]
lines += [
    "",
    "    function automatic void count(input int window, input int domain);",
    "        edges[window][domain]++;",
    "        case (domain)",
]
for number, clock in enumerate(CLOCKS):
    members = [entry["probe"] for entry in probes if entry["clock"] == clock]
    lines.append("            %d: begin" % number)
    for probe in members:
        lines.append("                if (enable[%d] === 1'b1) loads[window][%d]++;" % (probe, probe))
        lines.append("                else if (enable[%d] !== 1'b0) unknown[window][%d]++;" % (probe, probe))
    lines.append("            end")
lines += [
    "            default: ;",
    "        endcase",
    "    endfunction",
    "",
    "    final begin",
    "        if (idle_done || idle_open)",
    "            $display(\"REGISTER IDLE %0.3f %0.3f\", idle_from, idle_done ? idle_until : $realtime);",
    "        for (int window = 0; window < 2; window++) begin",
]
for number, clock in enumerate(CLOCKS):
    lines.append("            $display(\"REGISTER CLOCK %%0d %s %%0d\", window, edges[window][%d]);" % (clock, number))

# One line per enable, so that an enable left out of the monitor is missed
# by the table. The selftest takes out every line that names one enable.
for entry in probes:
    lines.append("            $display(\"REGISTER ENABLE %%0d %d %%0d %%0d\", window, "
                 "loads[window][%d], unknown[window][%d]);" % (entry["probe"], entry["probe"], entry["probe"]))
lines += [
    "        end",
    "    end",
    "",
    "endmodule",
    "",
    "bind %s register_monitor register_monitor (" % TOP,
    "    .clock       (register_clock),",
    "    .enable      (register_enable),",
    "    .reset_n     (rst_n),",
    "    .carriers_up (register_carriers_up),",
    "    .frame_valid (s_axis_tvalid)",
    ");",
]
with open(os.path.join(OUT, "register_monitor.sv"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

# ---------------------------------------------------------------------------
# Groups for the table
# ---------------------------------------------------------------------------

# Every public bit that is a flop output, or a register that elaboration
# tied to a constant, so that the table can place each flop of synthesis.
resolved = {}
for key, names in public_names.items():
    if key in flop_class:
        target = flop_class[key]
    elif key[0] == "const":
        target = "const"
    else:
        continue
    for wire, offset in names:
        resolved[bit_name(wire, offset)] = target

units = defaultdict(set)
for name, target in resolved.items():
    if target != "const" and "." in name:
        units[target].add(unit_of(name))

groups = []
for entry in class_list:
    enable = {}
    gates = {}
    for unit in sorted(units[entry["index"]]):
        node = ("and", [term_node(key, polarity, unit) for _, key, polarity in entry["terms"]])
        enable[unit] = render(regroup(simplify(node))) if entry["terms"] else ""
        local = sorted(gate for gate in entry["gates"] if unit_of(gate) == unit)
        gates[unit] = local or sorted(entry["gates"])
    groups.append({
        "index": entry["index"],
        "probe": entry.get("probe"),
        "clock": entry["clock"],
        "gated": entry["gated"],
        "kind": entry["kind"],
        "enable": enable,
        "gates": gates,
        "source": sorted(entry["source"]),
    })
with open(os.path.join(OUT, "register_groups.json"), "w") as stream:
    json.dump({"top": TOP, "clocks": CLOCKS, "probes": len(probes), "groups": groups,
               "elaborated": sorted(elaborated), "unused": sorted(unused), "resolved": resolved}, stream,
              indent=1)
