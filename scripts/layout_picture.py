#!/usr/bin/env python3
"""Small PNG of a placed or routed DEF, for the README and the run records.

Run with KLayout: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A.lef,B.lef -rd png=OUT -rd width=600
Add -rd metals=M2,M3,M4,M5,M6 to draw a routed block's wires on those layers instead of first metal.
"""

import sys

import pya

def_file = globals().get("def")
lefs = globals().get("lefs", "")
png = globals().get("png")
width = int(globals().get("width", "600"))
metals = [name for name in globals().get("metals", "").split(",") if name]
palette = [0x3060c0, 0xc03030, 0x30a040, 0xc08020, 0x8040b0, 0x20a0a0]
if not def_file or not png or not lefs:
    sys.exit("layout_picture: def, lefs and png are needed")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [path for path in lefs.split(",") if path]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Outlines and first metal only, so a placement reads at a small size. For a
# routed block the wires of the named layers are drawn in their own colours.
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name
    outline = node.source_layer == 0 and node.source_datatype == 0
    metal = next((m for m in metals if name == m or name.startswith(m + ".") or name.startswith(m + " ")), None)
    if metals:
        node.visible = outline or metal is not None
    else:
        node.visible = outline or name.startswith("M1")
    if outline:
        node.dither_pattern = 0
        node.fill_color = 0xd0d0d0
        node.frame_color = 0x404040
    elif metal is not None:
        colour = palette[metals.index(metal) % len(palette)]
        node.dither_pattern = 0
        node.fill_color = colour
        node.frame_color = colour
    layer.next()
view.zoom_box(view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, max(height, 100))
print(f"layout_picture: wrote {png}")
