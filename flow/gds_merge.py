# ===========================================================================
# gds_merge.py - routed DEF to GDS with the kit's cell layouts
# ===========================================================================

import os
import sys

import pya

def_path = globals().get("def")
gds_path = globals().get("gds")
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()

# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = lef_files
config.read_lef_with_def = False

# Cells come from the kit's GDS, not from LEF abstracts.
config.macro_resolution_mode = 2

# KLayout ends with status 0 on sys.exit with a message, so a failure
# prints its reason and exits with 1.
def fail(reason):
    print("gds_merge: " + reason, file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail("the DEF gave %d top cells" % len(top_cells))
top = top_cells[0]

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

wanted = set()
for index in top.each_child_cell():
    wanted.add(layout.cell(index).name)

for path in gds_files:
    layout.read(path)

missing = [name for name in sorted(wanted)
           if layout.cell(name) is None or layout.cell(name).is_empty()]

# Unused cells of the libraries are dropped, so that one top cell remains.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

if missing:
    fail("no layout for " + ", ".join(missing))

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_path, save_options)
print("gds_merge: %s, top cell %s, %d cells" % (gds_path, top.name, layout.cells()))
