# ===========================================================================
# views_gds.py - pin labels of the block's GDS
# ===========================================================================

import os
import sys

import pya

gds_path = globals().get("gds")
report_path = globals().get("report")


def fail(text):
    # KLayout exits with 0 on sys.exit(text), so the message is printed and
    # the code given as a number.
    print("views_gds.py: " + text, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Layer map
# ---------------------------------------------------------------------------

# Label layers are the NAME entries (Metal2/PIN), pin shapes the PIN
# entries of each metal.
label_layers = {}
pin_layers = {}
for line in open(os.environ["LAYER_MAP"]):
    words = line.split()
    if len(words) != 4 or line.startswith("#"):
        continue
    name, kinds, number, datatype = words
    key = (int(number), int(datatype))
    if name == "NAME" and kinds.endswith("/PIN"):
        label_layers[key] = kinds[:-len("/PIN")]
    elif "PIN" in kinds.split(",") and "NET" not in kinds.split(","):
        pin_layers[name] = key
if not label_layers or not pin_layers:
    fail("no pin or label layers in %s" % os.environ["LAYER_MAP"])

# ---------------------------------------------------------------------------
# Labels
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells" % (gds_path, len(tops)))
top = tops[0]

lines = ["top %s" % top.name]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    if layer not in pin_layers:
        fail("label layer %s has no pin layer" % layer)
    pins = pya.Region(top.shapes(layout.layer(*pin_layers[layer])))
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        position = shape.text_pos
        on_pin = pins.interacting(pya.Region(pya.Box(position, position).enlarged(1))).count() > 0
        lines.append("label %s %s %.3f %.3f %d" % (shape.text_string, layer, position.x * layout.dbu,
                                                     position.y * layout.dbu, on_pin))

lines.append("end")
with open(report_path + ".new", "w") as report:
    report.write("\n".join(lines) + "\n")
os.replace(report_path + ".new", report_path)
