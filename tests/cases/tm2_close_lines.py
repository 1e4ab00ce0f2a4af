import sys

import klayout.db as db

# two TopMetal2 lines, 6 um wide, 100 um side by side and 3 um apart
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.Box(0, 0, 100000, 6000))
top.shapes(layer).insert(db.Box(0, 9000, 100000, 15000))
layout.write(sys.argv[1])
