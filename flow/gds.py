"""Stream the final DEF to GDS with the platform's layer map and the cells' own GDS (run with $PYTHON_EXE)."""
import glob
import mmap
import os
import re
import struct
import sys
import time

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
top_name = "sce"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# fixed date, SOURCE_DATE_EPOCH or the Unix epoch
epoch = os.environ.get("SOURCE_DATE_EPOCH", "0")
if not re.fullmatch(r"[0-9]+", epoch):
    sys.exit(f"GDS FAIL: SOURCE_DATE_EPOCH is {epoch!r}, not a count of seconds")
moment = time.gmtime(int(epoch))
date = struct.pack(">6H", moment.tm_year, moment.tm_mon, moment.tm_mday,
                   moment.tm_hour, moment.tm_min, moment.tm_sec) * 2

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

# The library and every cell carry a fixed date instead of the time of
# writing, so that a rebuild can be compared with a release by checksum.
# KLayout can only leave the dates out (all fields zero), so the zeros are
# overwritten in the BGNLIB and BGNSTR records.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
partial = output + ".partial"
stream.write(partial, options)

dated = 0
ended = False
with open(partial, "r+b") as file, mmap.mmap(file.fileno(), 0) as data:
    position = 0
    while position < len(data) and not ended:
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            errors.append(f"record {record:04x} of {length} bytes at byte {position}")
            break
        if record in (0x0102, 0x0502):
            if length != 28 or any(data[position + 4:position + 28]):
                errors.append(f"record {record:04x} at byte {position} holds a date already")
                break
            data[position + 4:position + 28] = date
            dated += 1
        ended = record == 0x0400
        position += length
if not ended:
    errors.append("no ENDLIB record")
# The fakeram macros are ghost cells, which KLayout does not write.
written = sum(1 for cell in stream.each_cell() if not cell.is_ghost_cell())
if dated != written + 1:
    errors.append(f"{dated} dates written for {written} cells and the library")
if errors:
    os.remove(partial)
    print("\n".join(errors))
    sys.exit(f"GDS FAIL: {partial} could not be dated")
os.replace(partial, output)
print(f"wrote {output}: {stream.cells()} cells, dbu {stream.dbu} um, dated {time.strftime('%Y-%m-%d %H:%M:%S', moment)} UTC")
