"""Picture of the routed block from its final DEF: macros, routing on M3 and M4, M7 straps (run with $PYTHON_EXE)."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
options.lefdef_config.produce_labels = False
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# Only the block's own wiring and its macro outlines go into the picture,
# so the standard cells show up as the areas that the routing covers.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("sce")
colours = {}
for name, colour in (("die", 0xffffff), ("M3", 0x93c47d), ("M4", 0xe69138), ("M7", 0xc9bfe6), ("macro", 0x707070)):
    colours[picture.layer(db.LayerInfo(name))] = colour
index = {picture.get_info(layer).name: layer for layer in colours}
canvas.shapes(index["die"]).insert(top.bbox())
for layer in source.layer_indexes():
    name = source.get_info(layer).name
    if name in ("M3", "M4", "M7"):
        canvas.shapes(index[name]).insert(top.shapes(layer))

# The macros' LEF has no shapes that KLayout draws, so their boxes come
# from the LEF sizes and the DEF placements. A DEF location is the lower
# left corner of the placed macro in every orientation.
sizes = {}
for name in ("fakeram_256x64", "fakeram_256x128"):
    text = open(os.path.join(platform, "lef", name + ".lef")).read()
    width_um, height_um = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    sizes[name] = (float(width_um), float(height_um))
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for master, x, y in re.findall(r"-\s+\S+\s+(fakeram_\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    left, bottom = int(x) / units, int(y) / units
    canvas.shapes(index["macro"]).insert(db.DBox(left, bottom, left + sizes[master][0], bottom + sizes[master][1]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for layer in view.each_layer():
    colour = colours.get(layer.layer_index())
    layer.fill_color = colour
    layer.frame_color = 0x202020 if layer.layer_index() in (index["die"], index["macro"]) else colour
    layer.dither_pattern = 1 if layer.layer_index() == index["die"] else 0
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
