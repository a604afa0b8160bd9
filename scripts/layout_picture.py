# Run as: klayout -zz -r scripts/layout_picture.py -rd input_def=FILE.def -rd output_png=FILE.png [-rd heatmap=FILE.csv]
import csv
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath("build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]

# LAYOUT
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1   # cells from their LEF, not from a GDS reference
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.abspath(input_def), options)
top = layout.top_cell()

# Each standard cell and macro becomes a box in a layer of its own, and the instances go, so
# that the view draws no instance frames. Tap cells stand on every row at a fixed pitch and
# are left out.
cells = layout.layer(pya.LayerInfo(1001, 0, "CELLS"))
macros = layout.layer(pya.LayerInfo(1002, 0, "MACROS"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram"):
        top.shapes(macros).insert(instance.bbox())
    elif name.startswith("sky130_fd_sc_hd__") and not name.startswith("sky130_fd_sc_hd__tap"):
        top.shapes(cells).insert(instance.bbox())
top.clear_insts()

# CONGESTION OVERLAY
# Each row of the heat map is a box and a value in percent of the routing capacity.
levels = [(80, 0xffd700), (90, 0xff8c00), (100, 0xff0000)]
heat_layers = []
if "heatmap" in globals():
    dbu = layout.dbu
    for index, _ in enumerate(levels):
        heat_layers.append(layout.layer(pya.LayerInfo(1100 + index, 0, f"congestion_{index}")))
    with open(heatmap) as table:
        for row in csv.reader(table):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue
            level = None
            for index, (threshold, _) in enumerate(levels):
                if value >= threshold:
                    level = index
            if level is not None:
                box = pya.DBox(x0, y0, x1, y1)
                top.shapes(heat_layers[level]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)

# STYLE
# Cells, macro obstructions, the met4 and met5 grid and the pins are drawn, rails and
# signal wires are left out.
styles = {
    "OUTLINE": (0x000000, 1),
    "CELLS": (0x305030, 0),
    "MACROS": (0x3060a0, 0),
    "met4": (0xd8c8f0, 0),
    "met5": (0xf8dcc0, 0),
    "met2.PIN": (0xd00000, 0),
    "met3.PIN": (0xd00000, 0),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    if name.startswith("congestion_"):
        style = (levels[int(name.split("_")[1])][1], 0)
    elif name in styles:
        style = styles[name]
    else:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = style[0]
    properties.frame_color = style[0]
    properties.dither_pattern = style[1]
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(output_png, 1800, 1200)
