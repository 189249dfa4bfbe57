# DRC windows over several draws
import argparse
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

# Window pitch of the sign-off command's DRC, and the margin of shapes that a
# clip keeps around its window
PITCH_UM = 10.0
HALO_UM = 1.0


# Find the grid window of a clip. A clip keeps every shape that touches its
# window, so the right window is the one that leaves no shape, or the fewest,
# outside its margin; a tie leaves the clip unplaced.
def place_clip(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(round(die.width() / PITCH_UM, 6))
    rows = math.ceil(round(die.height() / PITCH_UM, 6))
    width = die.width() / columns
    height = die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 0.9 * die.width() and box.height() > 0.9 * die.height():
                continue
            boxes.append((box.left, box.bottom, box.right, box.top))

    # candidates: windows that hold the centre of a small shape
    candidates = set()
    for left, bottom, right, top_edge in boxes:
        if right - left < 5 and top_edge - bottom < 5:
            column = min(columns - 1, int((left + right) / 2 / width))
            row = min(rows - 1, int((bottom + top_edge) / 2 / height))
            candidates.add((column, row))

    scores = []
    for column, row in candidates:
        x0 = column * width - HALO_UM
        y0 = row * height - HALO_UM
        x1 = (column + 1) * width + HALO_UM
        y1 = (row + 1) * height + HALO_UM
        outside = sum(1 for left, bottom, right, top_edge in boxes
                      if right < x0 or left > x1 or top_edge < y0 or bottom > y1)
        scores.append((outside, column, row))
    scores.sort()
    if not scores or (len(scores) > 1 and scores[0][0] == scores[1][0]):
        return str(path), None, (columns, rows)
    return str(path), (scores[0][1], scores[0][2]), (columns, rows)


# Read a draw's windows, from its clips or from the list written at an
# earlier reading (the clips are large and may be removed after it). A draw
# of another worktree is read with write=False, which takes its list when
# there is one and writes none.
def draw_windows(folder, workers, write=True):
    listing = folder / "windows.json"
    clips = sorted((folder / "drc").glob("window*.gds"))
    if listing.exists() and (not clips or not write):
        data = json.loads(listing.read_text())
        return [tuple(window) for window in data["windows"]], tuple(data["grid"]), []
    with ProcessPoolExecutor(workers) as pool:
        placed = list(pool.map(place_clip, clips))
    unplaced = [Path(path).name for path, window, _ in placed if window is None]
    windows = [window for _, window, _ in placed if window is not None]
    grid = placed[0][2] if placed else (0, 0)
    if write and not unplaced:
        listing.write_text(json.dumps({"grid": list(grid), "windows": sorted(windows)}) + "\n")
    return windows, grid, unplaced


# Check one finished draw and read its windows. Returns the draw, or None
# when its report cannot be read, and the reasons it fails.
def read_draw(folder, workers, write=True):
    misses = []
    report = folder / "report.json"
    if not report.exists():
        return None, [f"{folder}: no report.json"]
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("drc")
    if not check:
        return None, [f"{folder}: no drc check in report.json"]
    notes = " ".join(check.get("notes", []))
    drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    markers = check.get("figures", {}).get("drc_violations", {}).get("value")
    if not drawn or markers is None:
        return None, [f"{folder}: the drc check gives no window count or marker figure"]

    windows, grid, unplaced = draw_windows(folder, workers, write)
    if unplaced:
        misses.append(f"{folder}: {len(unplaced)} clips fit no single window, e.g. {unplaced[0]}")
    if len(set(windows)) != int(drawn.group(1)):
        misses.append(f"{folder}: {len(set(windows))} distinct windows placed against {drawn.group(1)} drawn")
    if grid[0] * grid[1] != int(drawn.group(2)):
        misses.append(f"{folder}: a grid of {grid[0]} x {grid[1]} windows against the die's {drawn.group(2)}")
    status = check.get("status", "missing")
    if status != "pass":
        misses.append(f"{folder}: drc {status}")

    draw = {
        "folder": folder,
        "level": data.get("name", folder.name),
        "drawn": int(drawn.group(1)),
        "die": int(drawn.group(2)),
        "grid": tuple(grid),
        "windows": set(windows),
        "markers": int(markers),
        "status": status,
        "layout": tuple(sorted((name, digest) for name, digest in data.get("inputs", {}).items()
                               if name.endswith(".gds"))),
    }
    return draw, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--left", help="write each level's windows that no draw checked to this JSON file")
    parser.add_argument("--map", action="store_true", help="print each level's windows, north up: # checked, . not")
    args = parser.parse_args()

    failed = False
    levels = {}
    print(f"{'draw':<44} {'verdict':<8} {'windows':>8} {'new':>5} {'markers':>8}")
    for folder in map(Path, args.folders):
        draw, misses = read_draw(folder, args.workers)
        for miss in misses:
            print(f"miss: {miss}")
        failed = failed or bool(misses)
        if draw is None:
            continue

        # a level's draws count together only on one layout
        entry = levels.setdefault(draw["level"], {"die": draw["die"], "grid": draw["grid"],
                                                  "layout": draw["layout"], "windows": set(), "markers": 0})
        if draw["layout"] != entry["layout"]:
            print(f"miss: {folder}: drawn on another GDS than the level's first draw")
            failed = True
            continue
        new = len(draw["windows"] - entry["windows"])
        entry["windows"] |= draw["windows"]
        entry["markers"] += draw["markers"]
        print(f"{str(folder):<44} {draw['status']:<8} {draw['drawn']:>8} {new:>5} {draw['markers']:>8}")

    left = {}
    for level, entry in levels.items():
        share = 100.0 * len(entry["windows"]) / entry["die"]
        print(f"{level}: {len(entry['windows'])} distinct windows of {entry['die']} ({share:.1f}%), "
              f"{entry['markers']} judged markers")
        columns, rows = entry["grid"]
        left[level] = sorted(set((column, row) for column in range(columns) for row in range(rows))
                             - entry["windows"])
        if args.map:
            for row in reversed(range(rows)):
                print("  " + "".join("#" if (column, row) in entry["windows"] else "." for column in range(columns)))
    if args.left:
        Path(args.left).write_text("{\n" + ",\n".join(
            f' "{level}": {json.dumps([list(window) for window in windows], separators=(",", ":"))}'
            for level, windows in left.items()) + "\n}\n")
    print(f"drc_draws: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
