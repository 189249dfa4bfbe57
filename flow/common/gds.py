# Stream a routed DEF to GDS with the kit's cell layouts
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("layout", "out", "tech", "lef", "gds", "allow_empty")}
for name in ("layout", "out", "tech", "lef", "gds"):
    if not settings[name]:
        sys.exit(f"gds: no value for {name}")
lef_files = settings["lef"].split()
gds_files = settings["gds"].split()
allow_empty = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None

# Read the DEF with the kit's layer map and every LEF named in full, since the
# technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["layout"], options)
top = layout.top_cell()
print(f"gds: read {settings['layout']}, top cell {top.name}, {layout.cells()} cells")

# Empty the cells of the LEF macros, which hold only their abstracts, so that
# the layouts read next fill them
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
emptied = 0
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        emptied += 1
print(f"gds: {emptied} macro cells emptied")

# Merge the cell layouts, which join the cells of the same name
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep the top and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(layout.cell(top.name))

# Stop on a cell without layout, unless it may be empty
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.cell_index() != result_top.cell_index())
missing = [name for name in empty if not (allow_empty and allow_empty.match(name))]
for name in empty:
    print(f"gds: {name} has no layout{'' if name in missing else ', allowed'}")
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout")

result.write(settings["out"])
print(f"gds: wrote {settings['out']}, {result.cells()} cells")
