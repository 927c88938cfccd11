#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 7:
    sys.exit("usage: eco_picture.py TECHNOLOGY.lyt LAYOUT.def SPARE_LIST SRAM_MASTER PICTURE.png DETAIL.png")
technology_file, def_file, spare_file, sram_master, picture_file, detail_file = sys.argv[1:7]
WIDTH_PIXELS = 1000

# USED SPARES
roles = {}
for line in open(spare_file):
    words = line.rstrip("\n").split("\t")
    if len(words) >= 3:
        roles[words[0]] = words[2]
if not roles:
    sys.exit(f"{spare_file} lists no spare")

# NETS OF THE FIX
# New nets are named eco_*, and a changed net is any other net on a pin of a used spare. Their
# wires are read from the DEF's text, because the layout view keeps no net names.
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
start, end = text.index("\nNETS "), text.index("\nEND NETS")
wires = {"new": [], "changed": []}
nets = {"new": 0, "changed": 0}
for statement in text[start:end].split(";")[1:]:
    statement = statement.strip()
    if not statement.startswith("-"):
        continue
    head, _, routing = statement.partition("+ ROUTED")
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0])
    if name.startswith("eco_"):
        kind = "new"
    elif any(instance in roles for instance, _ in pins):
        kind = "changed"
    else:
        continue
    nets[kind] += 1
    for segment in re.split(r"\bNEW\b", routing):
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(kdb.Point(x, y))
        if len(points) > 1:
            wires[kind].append(points)

# LAYOUT
# Placement only: the view draws cell outlines and the SRAMs, and the wires of the fix go on
# layers of their own.
technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/5)"
options.lefdef_config.instance_property_name = "NAME"
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

view = klay.LayoutView()
view.load_layout(def_file, options, technology.name)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("text-lazy-rendering", "false")

layout = view.active_cellview().layout()
top = view.active_cellview().cell
scale = layout.dbu * units
micron = round(1 / layout.dbu)
outline_layer = layout.layer(235, 5)
die_layer = layout.layer(1000, 0)
sram_layer = layout.layer(1001, 0)
spare_layer = layout.layer(1002, 0)
used_layer = layout.layer(1003, 0)
new_layer = layout.layer(1004, 0)
changed_layer = layout.layer(1005, 0)
frame_layer = layout.layer(1006, 0)
label_layer = layout.layer(1007, 0)
for shape in top.shapes(outline_layer).each():
    top.shapes(die_layer).insert(shape)
top.shapes(outline_layer).clear()

# MARKS
# A used spare gets a mark of 1 um round it, an unused one stays at its own size.
clusters = {}
found = set()
for instance in top.each_inst():
    name = instance.property("NAME")
    box = instance.bbox()
    if instance.cell.name == sram_master:
        top.shapes(sram_layer).insert(box)
    elif name in roles:
        top.shapes(used_layer).insert(box.enlarged(micron, micron))
        clusters.setdefault(re.match(r"spare_[cd][0-9]+", name).group(0), []).append(box)
        found.add(name)
    elif name and name.startswith("spare_") and "_tie_" not in name:
        top.shapes(spare_layer).insert(box)
missing = sorted(set(roles) - found)
if missing:
    sys.exit(f"used spares not in {def_file}: {', '.join(missing)}")

# The reader's units are finer than the DEF's, so the wires are scaled to them.
for kind, layer, width in (("changed", changed_layer, micron // 4), ("new", new_layer, 2 * micron // 5)):
    for points in wires[kind]:
        scaled = [kdb.Point(round(point.x / scale), round(point.y / scale)) for point in points]
        top.shapes(layer).insert(kdb.Path(scaled, width))

# Each cluster is named beside its used spares with the registers that they serve.
for cluster, boxes in clusters.items():
    area = kdb.Box()
    for box in boxes:
        area += box
    served = []
    for name, role in roles.items():
        word = re.sub(r"\[.*", "", role.split()[0])
        if name.startswith(cluster + "_") and word not in served:
            served.append(word)
    label = f"{cluster[6:]} {' '.join(served)}"
    top.shapes(label_layer).insert(kdb.Text(label, kdb.Trans(area.right + 3 * micron, area.center().y)))

# The legend stands in the notch, which holds no cell.
die = top.bbox()
legend = [
    f"red: the {len(roles)} used spares",
    "dark red: unused spares",
    f"yellow: {nets['new']} new nets (eco_*)",
    f"cyan: {nets['changed']} changed nets on used spares",
    "green: detail picture",
]
for row, line in enumerate(legend):
    position = kdb.Trans(die.right - 70 * micron, die.top - (8 + 5 * row) * micron)
    top.shapes(label_layer).insert(kdb.Text(line, position))

# The detail covers the used spares and the new wires, with 6 um round them and room for the
# labels to the east.
detail = kdb.Box()
for boxes in clusters.values():
    for box in boxes:
        detail += box
for points in wires["new"]:
    for point in points:
        detail += kdb.Point(round(point.x / scale), round(point.y / scale))
detail = kdb.Box(detail.left - 6 * micron, detail.bottom - 6 * micron, detail.right + 16 * micron, detail.top + 6 * micron)
top.shapes(frame_layer).insert(detail)

# LAYERS
styles = [
    ("OUTLINE", 235, 5, 0x283850, 0x283850, 1),
    ("SRAM", 1001, 0, 0xa0a0a0, 0x505050, 0),
    ("DIE", 1000, 0, 0xffffff, 0x000000, 1),
    ("SPARE", 1002, 0, 0x903030, 0x903030, 0),
    ("CHANGED", 1005, 0, 0x30d0ff, 0x30d0ff, 0),
    ("NEW", 1004, 0, 0xffe030, 0xffe030, 0),
    ("USED", 1003, 0, 0xff3030, 0xff3030, 0),
    ("FRAME", 1006, 0, 0x40ff40, 0x000000, 1),
    ("LABEL", 1007, 0, 0xffffff, 0xffffff, 0),
]
view.clear_layers()
for name, layer, datatype, frame, fill, pattern in styles:
    properties = klay.LayerProperties()
    properties.source = f"{layer}/{datatype}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 2 if name == "FRAME" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# PICTURES
for file, box in ((picture_file, die.enlarged(2 * micron, 2 * micron)), (detail_file, detail)):
    height = round(WIDTH_PIXELS * box.height() / box.width())
    view.zoom_box(kdb.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    view.save_image(file, WIDTH_PIXELS, height)
    if not os.path.exists(file):
        sys.exit(f"no picture written to {file}")
    print(f"wrote {file}")
print(f"ECO picture: {len(found)} used spares, {nets['new']} new and {nets['changed']} changed nets, "
      f"detail {detail.width() * layout.dbu:.1f} by {detail.height() * layout.dbu:.1f} um")
