"""Render a DEF of the sce block to a PNG with KLayout (macros, cells, pins and the upper grid)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.read_lef_with_def = False
config.produce_labels = False
config.produce_pin_names = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

# colours by layer name; anything else stays hidden
colours = {"OUTLINE": 0x9a9a9a, "M4": 0xd07030, "M5": 0x3070d0, "M6": 0x30a050, "M7": 0xa040a0}
layout = view.active_cellview().layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    name = info.name.split(".")[0] if info.name else ""
    if name in colours and (name == "OUTLINE" or "PIN" in info.name.upper() or "NET" in info.name.upper() or name in ("M5", "M6", "M7")):
        layer.visible = True
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
    else:
        layer.visible = False

view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
