# Run as: klayout -zz -r flow/picture.py -rd output_png=FILE.png (from the repository root)
import os

import pya

DESIGN = "puffin_tof"

layout = pya.Layout()
layout.read(os.path.join("build", DESIGN, "6_final.gds"))
top = layout.cell(DESIGN)

# OUTLINES
# Each cell and macro instance is drawn as its box on a layer of its own, so that the
# view needs no level below the top cell
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    target = macros if name.startswith("sky130_sram") else cells
    top.shapes(target).insert(instance.bbox())

# STYLE
# Signal routing on met2 to met4 over the outlines. met1 is left out, since its rails
# would cover everything at this scale, and the met4 grid shows only as a light hatch.
styles = [
    ((1000, 0), 0xdcdcdc, 0),
    ((1001, 0), 0x707070, 0),
    ((69, 20), 0xd53a3a, 0),
    ((70, 20), 0x2e9e4f, 0),
    ((71, 20), 0x8a4fd5, 0),
]
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (number, datatype), color, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Level 1 is the top cell's own shapes, below it the cells would show as frames only
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(output_png, 1800, 1200)
print(f"wrote {output_png}")
