import sys

import klayout.db as db

# TopMetal2 wide-line spacing (TM2.bR): at least 5 um between TopMetal2
# lines where one of them is wider than 5 um and they run side by side for
# more than 50 um
LAYER = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

if len(sys.argv) != 2:
    print("usage: tm2_spacing.py GDS")
    sys.exit(2)

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    print(f"FAIL: cannot read {sys.argv[1]}: {error}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"FAIL: {sys.argv[1]} has {len(layout.top_cells())} top cells, expected one")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu

index = layout.find_layer(*LAYER)
lines = db.Region()
if index is not None:
    lines = db.Region(top.begin_shapes_rec(index))
lines.merge()

# the parts of each line that are wider than the limit survive an opening
half = round(WIDE_UM / 2 / dbu)
wide = lines.sized(-half).sized(half)

space = round(SPACE_UM / dbu)
run = round(RUN_UM / dbu) + 1
close = lines.space_check(space, False, db.Region.Projection, None, run, None)
pairs = [pair for pair in close.each()
         if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty()]

print(f"{top.name}: {lines.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um")
for pair in pairs[:20]:
    first = pair.first
    print(f"  {pair.distance() * dbu:.3f} um at ({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f})")
if pairs:
    print(f"FAIL: {len(pairs)} places closer than {SPACE_UM} um beside a wide TopMetal2 line")
    sys.exit(1)
print(f"PASS: no TopMetal2 line within {SPACE_UM} um of a wide one over more than {RUN_UM} um")
