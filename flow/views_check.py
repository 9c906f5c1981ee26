# ===========================================================================
# views_check.py - hand-off views held to one another
# ===========================================================================

import argparse
import os
import re
import sys

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "bidirect": "inout", "tristate": "output"}
SHOWN = 8

# Planned edge of each port group
SIDES = [("s_axis_*", "west"), ("m_axis_*", "west"), ("s_axil_*", "north"),
         ("clk_cfg_out", "north"), ("car*", "east"), ("clk_car_out*", "east"),
         ("*", "south")]

failures = 0


def check(item, ok, text):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
    failures += not ok


def listed(names):
    names = sorted(names)
    more = " and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def read(path):
    try:
        lines = [line.split() for line in open(path).read().split("\n")]
    except OSError as error:
        log = os.path.splitext(path)[0] + ".log"
        check("read", False, "%s: %s, see %s" % (path, error.strerror, log) if os.path.exists(log) else str(error))
        return []
    complete = ["end"] in lines
    check("read", complete, "%s %s" % (path, "read to its end" if complete else "is incomplete"))
    return [words for words in lines if words] if complete else []


def compare(item, name, ports, reference, reference_name):
    missing = set(reference) - set(ports)
    extra = set(ports) - set(reference)
    turned = [port for port in set(ports) & set(reference) if ports[port] != reference[port]]
    check(item, not missing and not extra and not turned,
          "%s has the %d ports of %s" % (name, len(reference), reference_name)
          if not missing and not extra and not turned else
          "%s against %s: %d missing, %d extra, %d with another direction" % (name, reference_name, len(missing),
                                                              len(extra), len(turned)))
    for label, names in (("missing", missing), ("extra", extra)):
        if names:
            print("     %s %s: %s" % (name, label, listed(names)))
    if turned:
        print("     %s direction: %s" % (name, listed("%s %s (%s)" % (port, ports[port], reference[port])
                                                          for port in turned)))


def side_of(name):
    for pattern, side in SIDES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return side


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def uncovered(boxes, width, height):
    # Cells of the grid that the boxes' edges make, left open by every box
    xs = sorted({0.0, width} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({0.0, height} | {box[1] for box in boxes} | {box[3] for box in boxes})
    open_cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(inside(centre, box) for box in boxes):
                open_cells.append((x0, y0, x1, y1))
    return open_cells


parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True, help="LEF, final netlist and slow SPEF as read")
parser.add_argument("--fast", required=True, help="final netlist and fast SPEF as read")
parser.add_argument("--scan", required=True, help="scan-inserted netlist as read")
parser.add_argument("--liberty", required=True)
parser.add_argument("--gds", required=True)
arguments = parser.parse_args()

final = read(arguments.final)
fast = read(arguments.fast)
scan = read(arguments.scan)
liberty = read(arguments.liberty)
gds = read(arguments.gds)

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

lef_pins = {}
lef_uses = {}
lef_shapes = {}
obstructions = {}
size = None
for words in final:
    if words[:2] == ["lef", "size"]:
        size = (float(words[2]), float(words[3]))
    elif words[:2] == ["lef", "pin"]:
        lef_pins[words[2]] = DIRECTIONS.get(words[3], words[3])
        lef_uses[words[2]] = words[4]
    elif words[:2] == ["lef", "shape"]:
        lef_shapes.setdefault(words[2], []).append((words[3], tuple(map(float, words[4:8]))))
    elif words[:2] == ["lef", "obs"]:
        obstructions.setdefault(words[2], []).append(tuple(map(float, words[3:7])))

supplies = {name for name, use in lef_uses.items() if use in ("power", "ground")}
signals = {name: direction for name, direction in lef_pins.items() if name not in supplies}
check("lef", size is not None and signals and supplies,
      "%d signal and %d supply pins" % (len(signals), len(supplies)))

if size:
    width, height = size

    # Pins on their planned edges and layers
    wrong_side = []
    wrong_layer = []
    span = {}
    for name in signals:
        for layer, box in lef_shapes.get(name, []):
            edges = [side for side, ok in (("west", box[0] <= 0), ("east", box[2] >= width),
                                           ("south", box[1] <= 0), ("north", box[3] >= height)) if ok]
            if side_of(name) not in edges:
                wrong_side.append("%s (%s)" % (name, "/".join(edges) or "inside"))
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append("%s (%s)" % (name, layer))
            span.setdefault(name, []).append((box[1] + box[3]) / 2)
    for name in supplies:
        for layer, box in lef_shapes.get(name, []):
            if layer != SUPPLY_LAYER:
                wrong_layer.append("%s (%s)" % (name, layer))
    check("lef pins", not wrong_side, "every signal pin on its planned edge"
          if not wrong_side else "%d off their edge: %s" % (len(wrong_side), listed(wrong_side)))
    check("lef pins", not wrong_layer, "signals on Metal1 to Metal5, supplies on TopMetal1"
          if not wrong_layer else "%d on other layers: %s" % (len(wrong_layer), listed(wrong_layer)))

    # Carriers 0 to 3 from north to south, each with its forwarded clock
    groups = []
    for index in range(4):
        heights = [y for name, ys in span.items() if name.startswith("car%d_" % index) for y in ys]
        clock = span.get("clk_car_out[%d]" % index, [])
        groups.append((min(heights + clock, default=0), max(heights + clock, default=0)))
    ordered = all(groups[index][0] > groups[index + 1][1] for index in range(3))
    check("lef pins", ordered, "carrier groups 0 to 3 from north to south, each with its clk_car_out bit")

    # Obstructions: the block layers, less the keep-out, and nothing else
    check("lef obstructions", sorted(obstructions) == sorted(BLOCK_LAYERS),
          "on %s" % " ".join(sorted(obstructions, key=lambda layer: (layer not in BLOCK_LAYERS, layer))))
    core_width = float(os.environ["CORE_WIDTH"])
    core_height = float(os.environ["CORE_HEIGHT"])
    hole_width = float(os.environ["KEEPOUT_WIDTH"]) * core_width
    hole_height = float(os.environ["KEEPOUT_HEIGHT"]) * core_height
    openings = {}
    for layer in BLOCK_LAYERS:
        cells = uncovered(obstructions.get(layer, []), width, height)
        box = None
        if cells:
            box = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
                   max(cell[2] for cell in cells), max(cell[3] for cell in cells))
            area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells)
            if abs(area - (box[2] - box[0]) * (box[3] - box[1])) > 1e-3:
                box = "not a rectangle"
        openings[layer] = box
    shapes = set(openings.values())
    if len(shapes) == 1 and isinstance(openings["Metal1"], tuple):
        x0, y0, x1, y1 = openings["Metal1"]
        # The opening covers the keep-out and reaches at most the die margin
        # beyond it.
        fits = x0 == 0 and y0 == 0 and \
            hole_width <= x1 <= hole_width + (width - core_width) and \
            hole_height <= y1 <= hole_height + (height - core_height)
        check("lef obstructions", fits,
              "keep-out left open at the southwest corner, %.2f x %.2f um (core share %.2f x %.2f)"
              % (x1, y1, hole_width, hole_height))
    else:
        check("lef obstructions", False, "openings by layer: %s"
              % ", ".join("%s %s" % (layer, openings[layer]) for layer in BLOCK_LAYERS))

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def netlist_ports(lines):
    return {words[2]: DIRECTIONS.get(words[3], words[3]) for words in lines
            if words[:2] == ["netlist", "port"]}


compare("ports", "final netlist", netlist_ports(final), signals, "the LEF")
compare("ports", "scan netlist", netlist_ports(scan), signals, "the LEF")

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

for name, lines in (("slow SPEF", final), ("fast SPEF", fast)):
    counts = [words for words in lines if words[:2] == ["spef", "nets"]]
    if not counts:
        check("spef", False, "%s: no annotation figures" % name)
        continue
    nets, unannotated = int(counts[0][2]), int(counts[0][4])
    check("spef", unannotated == 0, "%s: %d nets, %d driven nets without parasitics"
          % (name, nets, unannotated))

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

libraries = {}
buses = {}
pg_pins = {}
current = None
for words in liberty:
    if words[0] == "liberty":
        current = words[1]
        libraries[current] = {}
        buses[current] = {}
        pg_pins[current] = []
    elif words[0] == "pin" and current:
        libraries[current][words[1]] = DIRECTIONS.get(words[2], words[2])
    elif words[0] == "supply" and current:
        pg_pins[current].append(words[1])
    elif words[0] == "bus" and current:
        buses[current][words[1].split("[")[0]] = int(words[2])
check("liberty", bool(libraries), "%d Liberty views read" % len(libraries))

lef_buses = {}
for name in signals:
    if "[" in name:
        base = name.split("[")[0]
        lef_buses[base] = lef_buses.get(base, 0) + 1
for library, ports in sorted(libraries.items()):
    # Supplies belong in pg_pin groups; as plain pins a timer takes them
    # for data inputs.
    plain = sorted(set(ports) & supplies)
    check("liberty", not plain, "%s: supplies only as pg_pin" % library if not plain else
          "%s: supply pins of the LEF given as %s pins, not pg_pin: %s"
          % (library, "/".join(sorted({ports[name] for name in plain})), listed(plain)))
    odd = sorted(set(pg_pins[library]) - supplies)
    check("liberty", not odd, "%s: pg_pins are LEF supply pins" % library if not odd else
          "%s: pg_pins not in the LEF: %s" % (library, listed(odd)))
    compare("ports", library, {name: ports[name] for name in ports if name not in supplies},
            signals, "the LEF")
    widths = [base for base, bits in lef_buses.items() if buses[library].get(base) != bits]
    check("buses", not widths, "%s: %d buses of the same widths" % (library, len(lef_buses))
          if not widths else "%s: %s" % (library, listed(widths)))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

tops = [words[1] for words in gds if words[0] == "top"]
check("gds", tops == [os.environ["TOP"]], "top cell %s" % " ".join(tops))
labels = {}
off_pin = []
for words in gds:
    if words[0] != "label":
        continue
    name, layer, point = words[1], words[2], (float(words[3]), float(words[4]))
    labels[name] = "label"
    on_shape = any(layer == shape_layer and inside(point, box) for shape_layer, box in lef_shapes.get(name, []))
    if words[5] != "1" or not on_shape:
        off_pin.append(name)
compare("ports", "GDS labels", labels, {name: "label" for name in lef_pins}, "the LEF")
check("gds", not off_pin, "every label on its pin shape, on the LEF pin's layer"
      if not off_pin else "%d labels off their pin: %s" % (len(off_pin), listed(off_pin)))

print("views-check: %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
