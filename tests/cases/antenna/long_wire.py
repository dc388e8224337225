import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_fault")
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)

# gate area of the inverter's input, as the deck derives it
gate = db.Region(inverter.begin_shapes_rec(layout.layer(5, 0))) & db.Region(inverter.begin_shapes_rec(layout.layer(1, 0)))
gate_area = gate.area() * layout.dbu ** 2


def inverter_with_wire(y, length):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, y)))
    top.shapes(via1).insert(db.Box(372, y + 1590, 562, y + 1780))
    end = 372 + int(length * 1000)
    top.shapes(metal2).insert(db.Box(372, y + 1585, end, y + 1785))
    ratio = (0.315 * 0.33 + 0.2 * length) / gate_area
    print(f"inverter at y {y / 1000:g} um: Metal2 {length:g} um, expected ratio {ratio:.1f}")
    return end


# no diode, ratio near 300
inverter_with_wire(0, 360)

# no diode, ratio near 210, which may stand
inverter_with_wire(20000, 252)

# A diode that joins the wire only through Metal3. The kit's deck counts it for the whole net, and
# the strict deck only from Metal3 up.
end = inverter_with_wire(40000, 360)
x = end - 710
top.insert(db.CellInstArray(diode.cell_index(), db.Trans(x, 52000)))
top.shapes(via1).insert(db.Box(x + 410, 53500, x + 600, 53690))
top.shapes(metal2).insert(db.Box(x + 400, 53490, x + 610, 53700))
top.shapes(via2).insert(db.Box(x + 410, 53500, x + 600, 53690))
top.shapes(via2).insert(db.Box(x + 410, 41590, x + 600, 41780))
top.shapes(metal3).insert(db.Box(x + 400, 41585, x + 610, 53700))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(arguments.gds, options)
