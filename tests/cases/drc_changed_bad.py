# Bad ECO layout for the DRC window compare
import argparse
import hashlib
import json
import math
from pathlib import Path

import klayout.db as db

# Keep both edits this far inside the window, so that no other window's
# clip (0.6 um margin) reaches them
INSET_UM = 1.5
MOVE_UM = 0.1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="release GDS of the top")
    parser.add_argument("out", help="folder for the bad GDS and its two draws")
    parser.add_argument("--window", default="22,24", help="column,row of the window to change in the top")
    parser.add_argument("--cell", help="change this cell, the same in each of its placements, instead of the top")
    parser.add_argument("--moved", default="20/0", help="layer of the moved shape")
    parser.add_argument("--added", default="30/0", help="layer of the added box")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # read the release top and its window grid
    print(f"case: reading {args.release}", flush=True)
    layout = db.Layout()
    layout.read(args.release)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(round(die.width() / 10.0, 6))
    rows = math.ceil(round(die.height() / 10.0, 6))
    width = die.width() / columns
    height = die.height() / rows

    # the window whose inner part holds a box, if any
    def window_of(box):
        column = math.floor((box.center().x - die.left) / width)
        row = math.floor((box.center().y - die.bottom) / height)
        inner = db.DBox(die.left + column * width + INSET_UM, die.bottom + row * height + INSET_UM,
                        die.left + (column + 1) * width - INSET_UM, die.bottom + (row + 1) * height - INSET_UM)
        return (column, row) if box.inside(inner) else None

    # take the cell and its placements
    if args.cell:
        cell = layout.cell(args.cell)
        if cell is None:
            raise SystemExit(f"case: no cell {args.cell}")
        placements = [instance.dcplx_trans for instance in top.each_inst()
                      if instance.cell_index == cell.cell_index() and not instance.is_regular_array()]
        if not placements:
            raise SystemExit(f"case: {args.cell} is not placed in {top.name}")
    else:
        cell = top
        placements = [db.DCplxTrans()]

    # move the first shape of the layer that stays inside one window in
    # every placement, in the given window when the top is changed
    layer, datatype = map(int, args.moved.split("/"))
    wanted = tuple(map(int, args.window.split(","))) if not args.cell else None
    moved = None
    for shape in cell.shapes(layout.layer(layer, datatype)).each():
        if shape.is_text():
            continue
        box = shape.dbbox()
        windows = [window_of(box.transformed(trans)) for trans in placements]
        after = [window_of(box.moved(MOVE_UM, 0).transformed(trans)) for trans in placements]
        if None in windows or windows != after or (wanted and windows != [wanted]):
            continue
        moved = shape
        break
    if moved is None:
        raise SystemExit(f"case: no shape on {args.moved} of {cell.name} fits")
    moved.transform(db.DTrans(MOVE_UM, 0))
    print(f"case: moved the {args.moved} shape of {cell.name} at {box} by {MOVE_UM} um east, "
          f"in windows {' '.join(f'({c},{r})' for c, r in sorted(windows))}", flush=True)

    # add a small box at the moved shape's centre
    layer, datatype = map(int, args.added.split("/"))
    centre = db.DPoint(round(box.center().x, 3), round(box.center().y, 3))
    added = db.DBox(centre.x - 0.05, centre.y - 0.05, centre.x + 0.05, centre.y + 0.05)
    cell.shapes(layout.layer(layer, datatype)).insert(added)
    print(f"case: added a box on {args.added} of {cell.name} at {added}", flush=True)

    # write the GDS without a date, so that its digest repeats
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    bad = out / "bad.gds"
    layout.write(str(bad), options)
    digest = hashlib.sha256(bad.read_bytes()).hexdigest()
    print(f"case: wrote {bad}, sha256 {digest[:8]}", flush=True)

    # write two finished draws on it, a fifth of the windows each, one
    # without the changed windows and one with them
    drawn = math.ceil(columns * rows / 5)
    changed = sorted(set(windows))
    others = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in changed]
    for name, chosen in (("draw-miss", others[:drawn]), ("draw-hit", changed + others[:drawn - len(changed)])):
        folder = out / name
        folder.mkdir(exist_ok=True)
        report = {
            "name": top.name,
            "checks": {"drc": {
                "status": "pass",
                "figures": {"drc_violations": {"value": 0}},
                "notes": [f"the deck ran on {drawn} of the die's {columns * rows} windows; --seed draws others"],
            }},
            "inputs": {str(bad): digest},
        }
        (folder / "report.json").write_text(json.dumps(report) + "\n")
        (folder / "windows.json").write_text(json.dumps({"grid": [columns, rows],
                                                         "windows": sorted(map(list, chosen))}) + "\n")
        print(f"case: wrote {folder}, {len(chosen)} windows", flush=True)

    (out / "case.json").write_text(json.dumps({"windows": [list(window) for window in changed],
                                               "gds": str(bad), "sha256": digest}) + "\n")


if __name__ == "__main__":
    main()
