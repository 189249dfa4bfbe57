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

# Place the block macros again from the DEF. The DEF reader leaves a mirrored
# block at its DEF location instead of shifting it by the block's width, so an
# east partition (FN) landed on the spine.
blocks = {}
for path in lef_files:
    with open(path) as handle:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", handle.read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                blocks[name] = (float(size.group(1)), float(size.group(2)))
with open(settings["layout"]) as handle:
    def_text = handle.read()
units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text, re.M).group(1))
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", def_text, re.M | re.S).group(1)
orientations = {
    "N": (pya.Trans.R0, 0, 0), "S": (pya.Trans.R180, 1, 1),
    "FN": (pya.Trans.M90, 1, 0), "FS": (pya.Trans.M0, 0, 1),
}
placed = []
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master not in blocks:
        continue
    if orient not in orientations:
        sys.exit(f"gds: {name} ({master}) has orientation {orient}, which this script does not place")
    width, height = blocks[master]
    rotation, shift_x, shift_y = orientations[orient]
    left = float(x) / units + shift_x * width
    bottom = float(y) / units + shift_y * height
    shift = pya.Trans(pya.Vector(round(left / layout.dbu), round(bottom / layout.dbu)))
    placed.append((master, shift * pya.Trans(rotation), name))
for master in sorted({entry[0] for entry in placed}):
    cell = layout.cell(master)
    removed = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    for inst in removed:
        inst.delete()
    for entry in [entry for entry in placed if entry[0] == master]:
        top.insert(pya.CellInstArray(cell.cell_index(), entry[1]))
    print(f"gds: {master} placed {len([e for e in placed if e[0] == master])} times from the DEF, {len(removed)} read")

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

# Write no dates, so that the same layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(settings["out"], save_options)
print(f"gds: wrote {settings['out']}, {result.cells()} cells")
