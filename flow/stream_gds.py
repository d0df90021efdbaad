# GDS from the final DEF and the kit's cell layouts, cells kept as instances
# Run: klayout -zz -r flow/stream_gds.py -rd def_path=... -rd out=... -rd top=...
#      -rd platform=... -rd lefs="..." -rd gds="..."
import re
import sys

import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# LEF paths are given whole, since a relative path counts from the DEF's
# folder and a missed LEF loses the vias with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream_gds: no cell {top} in the DEF")
    sys.exit(1)

# Cell layouts come from the kit's GDS. Vias made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# The fakeram macros have no layout in the kit and stay as empty black boxes.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"stream_gds: {errors} errors")
    sys.exit(1)

stream.write(out)
print(f"stream_gds: {stream.cells()} cells written to {out}")
