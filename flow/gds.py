# Run as: klayout -zz -r flow/gds.py (from the repository root)
import os
import sys

import pya

DESIGN = "puffin_tof"
BUILD = os.path.abspath(os.path.join("build", DESIGN))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

lef_files = [
    os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join("build", "views", SRAM + ".lef")),
]
gds_files = [
    os.path.join(KIT, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(KIT, "sky130_sram_macros", "gds", SRAM + ".gds"),
]

# DEF WITH ITS LEF
# The platform's .lyt names its LEF relative to the DEF's folder, and a via that the
# reader cannot find is dropped with a warning only. The LEF files are therefore given
# by absolute path, and the tech file serves for the layer map alone.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.join(BUILD, "6_final.def"), options)
top = layout.cell(DESIGN)
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
via_instances = sum(1 for _ in top.each_inst() if _.cell.name.startswith("VIA_"))
print(f"DEF read: {top.child_cells()} child cells, {len(vias)} via cells, {via_instances} via instances")
if not vias or via_instances == 0:
    sys.exit("no vias were read from the DEF")

# CELL LAYOUTS
# The LEF abstracts are emptied and the kit's cell and SRAM layouts are read over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Pin shapes are written to the drawing layer as well, so that the metal under each port
# label is present whatever a deck takes as a pin
for metal, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# Only the design's own tree is written
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(DESIGN).copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.name != DESIGN and cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors in the stream")

output.write(os.path.join(BUILD, "6_final.gds"))
print(f"wrote {os.path.join(BUILD, '6_final.gds')}: {output.cells()} cells")
