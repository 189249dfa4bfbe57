# Hand-off GDS reader check
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("gds", "lef", "design", "block", "block_lef", "blocks", "allow_empty")}
for name in ("gds", "lef", "design"):
    if not settings[name]:
        sys.exit(f"readers: no value for {name}")
allow_empty = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
failures = []


def lef_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\b.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"readers: {path} gives no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def box_text(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


# Read the GDS and find its one top cell
layout = pya.Layout()
try:
    layout.read(settings["gds"])
except Exception as error:
    print(f"readers: FAIL {settings['gds']} does not read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"readers: {settings['gds']}: {layout.cells()} cells, {layout.layers()} layers, top cells {' '.join(tops)}")
if tops != [settings["design"]]:
    print(f"readers: FAIL {settings['gds']} has top cells {tops}, not {settings['design']} alone")
    sys.exit(1)
top = layout.cell(settings["design"])

# Compare the outline with the LEF
width, height = lef_size(settings["lef"], settings["design"])
box = top.dbbox()
print(f"readers: {settings['design']} spans {box_text(box)} um, the LEF {width:.3f} x {height:.3f} um")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    failures.append(f"{settings['design']} spans {box_text(box)} um, not the LEF's 0 0 {width:.3f} {height:.3f}")

# Check the merged blocks: present, of the LEF's size, inside the die and apart
if settings["block"]:
    block = layout.cell(settings["block"])
    count = int(settings["blocks"] or 0)
    if block is None or block.is_empty():
        failures.append(f"{settings['block']} is missing or empty in {settings['gds']}")
    else:
        block_width, block_height = lef_size(settings["block_lef"], settings["block"])
        block_box = block.dbbox()
        if abs(block_box.width() - block_width) > 1e-3 or abs(block_box.height() - block_height) > 1e-3:
            failures.append(f"{settings['block']} spans {box_text(block_box)} um, not its LEF's {block_width:.3f} x {block_height:.3f}")
        placed = [inst.dbbox() for inst in top.each_inst() if inst.cell_index == block.cell_index()]
        print(f"readers: {settings['block']} placed {len(placed)} times")
        for index, placement in enumerate(placed):
            print(f"readers:   {settings['block']} instance {index + 1} at {box_text(placement)} um")
            if not box.contains(placement.p1) or not box.contains(placement.p2):
                failures.append(f"{settings['block']} instance {index + 1} at {box_text(placement)} um leaves the die")
            for other, second in enumerate(placed[:index]):
                if placement.overlaps(second):
                    failures.append(f"{settings['block']} instances {other + 1} and {index + 1} overlap")
        if len(placed) != count:
            failures.append(f"{settings['block']} placed {len(placed)} times, not {count}")

# List the cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    allowed = allow_empty and allow_empty.match(name)
    print(f"readers: {name} has no layout{', allowed' if allowed else ''}")
    if not allowed:
        failures.append(f"{name} has no layout")

for failure in failures:
    print(f"readers: FAIL {failure}")
if failures:
    print(f"readers: {settings['gds']}: FAIL ({len(failures)})")
    sys.exit(1)
print(f"readers: {settings['gds']}: PASS")
