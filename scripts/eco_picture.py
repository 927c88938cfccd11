import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 6:
    sys.exit("usage: eco_picture.py TECHNOLOGY.lyt LAYOUT.def INSTANCE_REGEX MARGIN_UM PICTURE.png")
technology_file, def_file, pattern, margin, picture_file = sys.argv[1:]
selected = re.compile(pattern)

# TECHNOLOGY
technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/5)"
options.lefdef_config.produce_inst_names = True

# LAYOUT
view = klay.LayoutView()
view.load_layout(def_file, options, technology.name)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The selected instances go on a layer of their own, and the picture is framed round them.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marked_layer = layout.layer(1002, 0)
frame = kdb.Box()
count = 0
for instance in top.each_inst():
    names = [value for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
    if names and selected.search(str(names[0]).replace("\\", "")):
        top.shapes(marked_layer).insert(instance.bbox())
        frame += instance.bbox()
        count += 1
if count == 0:
    sys.exit(f"no instance of {def_file} matches {pattern}")

# LAYERS
styles = [
    ("OUTLINE", 235, 5, 0x406080, 0x000000, 1),
    ("M2", 20, 0, 0x305030, 0x305030, 0),
    ("M3", 30, 0, 0x303070, 0x303070, 0),
    ("NEW", 1002, 0, 0xff4040, 0xff4040, 0),
]
view.clear_layers()
for name, layer, datatype, frame_color, fill, pattern_index in styles:
    properties = klay.LayerProperties()
    properties.source = f"{layer}/{datatype}"
    properties.frame_color = frame_color
    properties.fill_color = fill
    properties.dither_pattern = pattern_index
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin_dbu = round(float(margin) / layout.dbu)
view.zoom_box(frame.enlarged(margin_dbu, margin_dbu).to_dtype(layout.dbu))

view.save_image(picture_file, 1000, 800)
if not os.path.exists(picture_file):
    sys.exit(f"no picture written to {picture_file}")
print(f"wrote {picture_file}: {count} instances marked")
