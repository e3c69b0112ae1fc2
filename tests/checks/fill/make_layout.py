# Tiny layouts for the active fill's tests: a 60 x 40 um top cell with one
# instance, as a finished block holds its cells
import sys
import klayout.db as pya

path, kind = sys.argv[1], sys.argv[2]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("t")
boundary = layout.layer(189, 0)
top.shapes(boundary).insert(pya.Box(0, 0, 60000, 40000))
cell = layout.create_cell("c")
activ = layout.layer(1, 0)
if kind == "full":
    cell.shapes(activ).insert(pya.Box(0, 0, 60000, 40000))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(0, 0)))
else:
    cell.shapes(activ).insert(pya.Box(0, 0, 10000, 10000))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(20000, 15000)))
if kind == "filled":
    top.shapes(layout.layer(1, 22)).insert(pya.Box(2000, 2000, 4000, 4000))
if kind == "two_tops":
    layout.create_cell("other").shapes(activ).insert(pya.Box(0, 0, 1000, 1000))
layout.write(path)
