"""Stream the final DEF to GDS with the platform's layer map and the cells' own GDS (run with $PYTHON_EXE)."""
import glob
import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
top_name = "sce"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path. Without them the vias go missing with
# only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef")]

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS FAIL: {definition} has no cell {top_name}")

# Cells from the LEF are emptied and filled again from the kit's GDS. The
# fakeram macros have no GDS and stay empty, as in the kit's own flow. The
# vias that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_libraries = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for library in cell_libraries:
    layout.read(library)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

black_boxes = re.compile(r"fakeram_\d+x\d+$")
errors = []
for cell in stream.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")
    if cell.is_empty() and not black_boxes.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
if errors:
    print("\n".join(errors))
    sys.exit(f"GDS FAIL: {len(errors)} problems")

stream.write(output)
print(f"wrote {output}: {stream.cells()} cells, dbu {stream.dbu} um")
