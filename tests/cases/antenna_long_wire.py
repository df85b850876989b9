import os
import sys

import klayout.db as db

# an inverter input on a 1 mm Metal2 wire, driven by a buffer that joins the wire only on Metal3;
# with --diode an antenna diode joins the wire on Metal2 beside the inverter
if len(sys.argv) < 2 or sys.argv[1].startswith("-"):
    sys.exit("usage: antenna_long_wire.py OUT.gds [--diode]")
out = sys.argv[1]
with_diode = "--diode" in sys.argv

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_long_wire")

via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)

# names as the def reader writes them, in property 1 of instances and wires
net = {1: "long_net"}


def place(cell, name, x):
    instance = db.DCellInstArray(layout.cell(cell).cell_index(), db.DTrans(db.DVector(x, 0)))
    top.insert(instance, layout.properties_id({1: name}))


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge), layout.properties_id(net))


# receiver and its pin
place("sg13g2_inv_1", "u_receiver", 0)
box(via1, 0.385, 1.59, 0.575, 1.78)

# long wire, 300 um2 against a gate area of 0.2418 um2
box(metal2, -1000, 1.535, 0.625, 1.835)

# driver, joined on metal3 only
place("sg13g2_buf_1", "u_driver", -1010)
box(via1, -1008.645, 2.5, -1008.455, 2.69)
box(metal2, -1008.695, 2.45, -1008.405, 2.74)
box(via2, -1008.645, 2.5, -1008.455, 2.69)
box(metal3, -1008.695, 2.45, -999.5, 2.74)
box(metal3, -999.79, 1.535, -999.5, 2.74)
box(via2, -999.74, 1.59, -999.55, 1.78)

if with_diode:
    place("sg13g2_antennanp", "u_diode", -1.44)
    box(via1, -1.03, 1.59, -0.84, 1.78)

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
layout.write(out)
