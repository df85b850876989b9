import sys

import klayout.db as db

# two Metal5 plates as the power grid's north margin has them: a 29.4 um lane-break plate and a
# 15 um strap jumper beside it over a 19.4 um run, 0.495 um apart, and two Metal1 plates 12 um
# square 0.5 um apart; with --clear, both pairs 1.0 um apart
if len(sys.argv) < 2 or sys.argv[1].startswith("-"):
    sys.exit("usage: wide_metal_gap.py OUT.gds [--clear]")
out = sys.argv[1]
gap = 1.0 if "--clear" in sys.argv else 0.495
metal1_gap = 1.0 if "--clear" in sys.argv else 0.5

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_metal_gap")
metal5 = layout.layer(67, 0)
top.shapes(metal5).insert(db.DBox(0.0, 0.0, 29.4, 19.42))
top.shapes(metal5).insert(db.DBox(29.4 + gap, -7.33, 29.4 + gap + 15.0, 19.42))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(0.0, 40.0, 12.0, 52.0))
top.shapes(metal1).insert(db.DBox(12.0 + metal1_gap, 40.0, 24.0 + metal1_gap, 52.0))
# narrow Metal3 lines 0.3 um apart over 20 um, which the rule does not cover
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(0.0, 0.0, 5.0, 20.0))
top.shapes(metal3).insert(db.DBox(5.3, 0.0, 10.3, 20.0))
layout.write(out)
