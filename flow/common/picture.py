# Picture of a routed layout from its GDS
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("gds", "lef", "def", "out", "pixels", "clock")}
for name in ("gds", "lef", "out"):
    if not settings[name]:
        sys.exit(f"picture: no value for {name}")
pixels = int(settings["pixels"] or 1000)

layout = pya.Layout()
layout.read(settings["gds"])
top = layout.top_cell()
units = 1.0 / layout.dbu
print(f"picture: read {settings['gds']}, top cell {top.name}")

# Read the macros' sizes from their LEF
sizes = {}
for path in settings["lef"].split():
    with open(path) as handle:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", handle.read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))

# Outline each memory, which has no layout of its own, inside the cell that
# places it, so that every copy of that cell shows it
memory_layer = layout.layer(1000, 0)
outlined = 0
for cell in layout.each_cell():
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("fake") and name in sizes:
            width, height = sizes[name]
            box = pya.Box(0, 0, round(width * units), round(height * units))
            cell.shapes(memory_layer).insert(box.transformed(instance.trans))
            outlined += 1
print(f"picture: {outlined} memories outlined")

# Draw the routed wires of the named clock nets from the DEF, wider than
# drawn so that the tree stands out
clock_layer = layout.layer(1001, 0)
drawn = 0
if settings["def"] and settings["clock"]:
    with open(settings["def"]) as handle:
        text = handle.read()
    def_units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = text[text.index("\nNETS "):]
    pattern = re.compile(r"^\s*- (%s\S*) (.*?);\s*$" % re.escape(settings["clock"]), re.M | re.S)
    for net, body in pattern.findall(nets):
        for x1, y1, x2, y2 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", body):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            points = [pya.Point(round(int(x) / def_units * units), round(int(y) / def_units * units))
                      for x, y in ((x1, y1), (x2, y2))]
            top.shapes(clock_layer).insert(pya.Path(points, round(1.2 * units)))
            drawn += 1
print(f"picture: {drawn} clock wire segments drawn")

# Show the cells' first metal faintly, the signal layers in colour, the
# memories and the clock on top, and leave the supply layers out
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("19/0", "#b0b0b0", 3), ("20/0", "#9ab8d8", 3), ("30/0", "#8fc98f", 3), ("40/0", "#eadcc0", 3),
    ("60/0", "#b8cce8", 3), ("70/0", "#a8d8c8", 3),
    ("1000/0", "#e07020", 0), ("1001/0", "#d01010", 0),
]
for source, colour, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = round(pixels * box.height() / max(box.width(), 1))
view.save_image(settings["out"], pixels, height)
print(f"picture: wrote {settings['out']}, {pixels} x {height}")
