import shutil
import sys

import klayout.db as db

if len(sys.argv) != 4:
    print("usage: name_gds_cell.py GDS OUT NAME")
    sys.exit(2)
source, target, name = sys.argv[1:]

layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    print(f"ERROR: cannot read {source}: {error}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"ERROR: {source} has {len(layout.top_cells())} top cells, expected one")
    sys.exit(1)
top = layout.top_cell()

# a layout that already has the name is copied byte for byte
if top.name == name:
    shutil.copyfile(source, target)
    print(f"{target}: top cell {name}, copied")
    sys.exit(0)
if layout.cell(name) is not None:
    print(f"ERROR: {source} already holds a cell {name} below its top")
    sys.exit(1)
old = top.name
top.name = name
layout.write(target)
print(f"{target}: top cell {old} renamed {name}")
