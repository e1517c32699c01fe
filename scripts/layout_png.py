# ------------------------------------------------------------------
# layout_png.py
# Small PNG of a placed DEF, cells coloured by module
# ------------------------------------------------------------------
import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--group", action="append", default=[],
                    help="NAME=REGEX on instance names, first match wins")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]

# Macro sizes from the LEF files, since the cells come in empty
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Placed design
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# One layer for each group, one for macros and blocks, one for the die
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
groups = [item.split("=", 1) for item in arguments.group] + [["other", ".*"]]
group_layers = [picture.layer(index + 1, 0) for index in range(len(groups))]
block_layer = picture.layer(100, 0)
die_layer = picture.layer(101, 0)
canvas.shapes(die_layer).insert(top.bbox())

patterns = [re.compile(pattern) for _, pattern in groups]
for instance in top.each_inst():
    master = instance.cell
    name = dict(source.properties(instance.prop_id)).get("name", "") if instance.prop_id else ""
    if master.name.startswith(("VIA", "via", "TAPCELL", "FILLER", "DECAP")):
        continue
    if master.name not in sizes:
        continue
    width, height = sizes[master.name]
    box = instance.trans * db.Box(0, 0, int(width / source.dbu), int(height / source.dbu))
    if width > 5 and height > 5:
        canvas.shapes(block_layer).insert(box)
        continue
    for index, pattern in enumerate(patterns):
        if pattern.match(str(name)):
            canvas.shapes(group_layers[index]).insert(box)
            break

path = os.path.join(tempfile.mkdtemp(), "picture.gds")
picture.write(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
view.max_hier()
view.clear_layers()
for index, layer in enumerate(group_layers):
    properties = lay.LayerProperties()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(palette[index % len(palette)][1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 0
    properties.name = groups[index][0]
    view.insert_layer(view.end_layers(), properties)
for source_spec, color in (("100/0", 0x404040), ("101/0", 0x000000)):
    properties = lay.LayerProperties()
    properties.source = source_spec
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = top.dbbox()
height = max(120, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.png_file, arguments.width, height)
print(f"{arguments.png_file}: {arguments.width} x {height}")
for index, (name, _) in enumerate(groups):
    print(f"  {palette[index % len(palette)]} {name}")
