import os
import sys

import klayout.db as kdb
import klayout.lay as klay

import re

if len(sys.argv) not in (5, 7):
    sys.exit("usage: layout_picture.py TECHNOLOGY.lyt LAYOUT.def SRAM_MASTER PICTURE.png [SPARE_REGEX REVISION_REGEX]")
technology_file, def_file, sram_master, picture_file = sys.argv[1:5]
marked = [re.compile(pattern) for pattern in sys.argv[5:7]]

# TECHNOLOGY
technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/5)"
options.lefdef_config.instance_property_name = "NAME"

# LAYOUT
view = klay.LayoutView()
view.load_layout(def_file, options, technology.name)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The SRAMs and the outline go on layers of their own, so that they can be drawn apart from the
# cells.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline_layer = layout.layer(235, 5)
die_layer = layout.layer(1000, 0)
sram_layer = layout.layer(1001, 0)
for shape in top.shapes(outline_layer).each():
    top.shapes(die_layer).insert(shape)
top.shapes(outline_layer).clear()
spare_layer = layout.layer(1002, 0)
revision_layer = layout.layer(1003, 0)
marks = {spare_layer: 0, revision_layer: 0}
for instance in top.each_inst():
    if instance.cell.name == sram_master:
        top.shapes(sram_layer).insert(instance.bbox())
    name = instance.property("NAME")
    for pattern, layer in zip(marked, (spare_layer, revision_layer)):
        if name and pattern.search(name):
            # A mark of 1.5 um round each cell, so that a cluster shows at the picture's scale
            top.shapes(layer).insert(instance.bbox().enlarged(1500, 1500))
            marks[layer] += 1
if marked and (marks[spare_layer] == 0 or marks[revision_layer] == 0):
    sys.exit(f"no instance matched the marks: {marks[spare_layer]} spare, {marks[revision_layer]} revision")

# LAYERS
# Cell and SRAM outlines show the placement, M7 the supply straps, and M5 and M6 the pins on the
# south edges and the notch's west edge.
styles = [
    ("OUTLINE", 235, 5, 0x5080c0, 0x5080c0, 0),
    ("SRAM", 1001, 0, 0xe0e0e0, 0x707070, 0),
    ("DIE", 1000, 0, 0xffffff, 0x000000, 1),
    ("M7", 70, 0, 0xc040c0, 0xc040c0, 9),
    ("M5.PIN", 50, 251, 0xffd000, 0xffd000, 0),
    ("M6.PIN", 60, 251, 0xffd000, 0xffd000, 0),
]
if marked:
    styles = [style for style in styles if style[0] != "M7"] + [
        ("SPARE", 1002, 0, 0xff3030, 0xff3030, 0),
        ("REVISION", 1003, 0, 0x30ff30, 0x30ff30, 0),
    ]
view.clear_layers()
for name, layer, datatype, frame, fill, pattern in styles:
    properties = klay.LayerProperties()
    properties.source = f"{layer}/{datatype}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

view.save_image(picture_file, 1200, 1100)
if not os.path.exists(picture_file):
    sys.exit(f"no picture written to {picture_file}")
print(f"wrote {picture_file}")
