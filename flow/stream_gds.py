# ==============================================================================
# stream_gds.py  final DEF to GDS with the kit's cell layouts
# ==============================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])

pdk_refs = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
views_dir = os.path.abspath(os.path.join(os.environ["BUILD_DIR"], "views"))

sram_masters = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

lef_files = [
    os.path.join(pdk_refs, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(pdk_refs, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.join(views_dir, master + ".lef") for master in sram_masters]

gds_files = [os.path.join(pdk_refs, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(pdk_refs, "sky130_sram_macros", "gds", master + ".gds") for master in sram_masters
]

for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: missing {path}")

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF list names a merged
# LEF beside the DEF, so the list is replaced by absolute paths here.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Every cell that the DEF places is an empty shell until the kit's GDS fills
# it under the same name.
for path in gds_files:
    layout.read(path)

# Cells of the libraries that the design does not place are dropped.
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.child_cells():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream_gds: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The DEF pins come out on the pin datatype alone. A copy on the drawing
# datatype makes them metal, so that the wires reaching them end on metal.
copied = 0
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"stream_gds: {top.name}, {len(list(top.called_cells()))} cells, {copied} pin shapes copied, {gds_file}")
