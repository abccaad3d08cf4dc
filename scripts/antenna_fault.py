"""Write a small GDS that breaks the antenna rule once.

Two inverters each take a long Metal2 wire on their input. The first wire
reaches the gate alone; the second is joined on Metal2 to an antenna diode
beside its inverter. The GDS antenna check must flag the first net and
pass the second.

usage: klayout -b -r scripts/antenna_fault.py -rd out=OUT.gds
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# wire long enough for a ratio of about 330 on the inverter's 0.24 um2 gate
WIRE_LENGTH = 400.0
WIRE_WIDTH = 0.2


def main(out):
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("antenna_fault")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    metal1, via1, metal2 = (layout.layer(*spec) for spec in (METAL1, VIA1, METAL2))

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

    def wire(x):
        box(via1, x + 0.37, 1.59, x + 0.56, 1.78)
        box(metal2, x + 0.36, 1.54, x + 0.36 + WIRE_WIDTH, 1.54 + WIRE_LENGTH)

    # bare wire
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    wire(0.0)

    # wire with a diode on Metal2
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(20.0, 0.0)))
    wire(20.0)
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(21.44, 0.0)))
    box(via1, 21.44 + 0.41, 2.29, 21.44 + 0.60, 2.48)
    box(metal2, 20.36, 2.24, 21.44 + 0.65, 2.53)

    layout.write(out)


main(globals().get("out") or sys.argv[1])
