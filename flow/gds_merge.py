# ===========================================================================
# gds_merge.py: final DEF to GDS with the cells' own layouts
# ===========================================================================
# Run as: klayout -zz -r flow/gds_merge.py -rd platform=DIR -rd top=NAME
#         -rd def_file=DEF -rd gds_file=GDS

import os
import sys

import pya

LIBRARIES = ("R", "L", "SL")
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")
METALS = [f"M{index}" for index in range(1, 10)]
PIN_DATATYPE = 251
METAL_DATATYPE = 0

lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# ---------------------------------------------------------------------------
# DEF through the platform's layer map
# ---------------------------------------------------------------------------
# The technology file names its LEF relative to the flow's own folder, so
# every LEF is given here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in LIBRARIES]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in {def_file}")

# The cells' LEF views give way to their GDS layouts. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in LIBRARIES:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The DEF's pin shapes land on the pin datatype, which the rule deck does not
# read as metal. They are copied onto the drawing datatype.
copied = 0
for metal in METALS:
    number = int(metal[1:]) * 10 + (9 if metal == "M1" else 0)
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(number, METAL_DATATYPE)
    for shape in top_cell.shapes(pins).each():
        top_cell.shapes(drawn).insert(shape)
        copied += 1
print(f"gds_merge: {copied} pin shapes copied to the drawing datatype")

# ---------------------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------------------
children = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
black_boxes = [name for name in empty if name in MACROS]
missing = [name for name in empty if name not in MACROS]
print(f"gds_merge: {len(black_boxes)} SRAM masters without layout: {' '.join(sorted(black_boxes))}")
if missing:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(missing))}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(gds_file, save)
print(f"gds_merge: wrote {gds_file}")
