#!/usr/bin/env python3
"""Small PNG of a placed or routed DEF, for the README and the run records.

Run with KLayout: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A.lef,B.lef -rd png=OUT -rd width=600
"""

import sys

import pya

def_file = globals().get("def")
lefs = globals().get("lefs", "")
png = globals().get("png")
width = int(globals().get("width", "600"))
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

# outlines and first metal only, so the placement reads at a small size
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name
    outline = node.source_layer == 0 and node.source_datatype == 0
    node.visible = outline or name.startswith("M1")
    if outline:
        node.dither_pattern = 0
        node.fill_color = 0xd0d0d0
        node.frame_color = 0x404040
    layer.next()
view.zoom_box(view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, max(height, 100))
print(f"layout_picture: wrote {png}")
