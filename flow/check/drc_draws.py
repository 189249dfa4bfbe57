# DRC windows over several draws
import json
import re
import sys
from pathlib import Path

import klayout.db as db


# Know a window by the boxes of its clipped layers, which the same window
# gives alike in every draw
def window_key(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            boxes.append((info.layer, info.datatype, round(box.left, 2), round(box.bottom, 2),
                          round(box.right, 2), round(box.top, 2)))
    return tuple(sorted(boxes))


def main(folders):
    failed = False
    levels = {}
    print(f"{'draw':<40} {'verdict':<8} {'windows':>8} {'markers':>8}")
    for folder in map(Path, folders):
        report = folder / "report.json"
        if not report.exists():
            print(f"miss: {folder}: no report.json")
            failed = True
            continue
        data = json.loads(report.read_text())
        check = data.get("checks", {}).get("drc")
        if not check:
            print(f"miss: {folder}: no drc check in report.json")
            failed = True
            continue
        notes = " ".join(check.get("notes", []))
        drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        markers = check.get("figures", {}).get("drc_violations", {}).get("value")
        if not drawn or markers is None:
            print(f"miss: {folder}: the drc check gives no window count or marker figure")
            failed = True
            continue
        keys = {window_key(path) for path in sorted((folder / "drc").glob("window*.gds"))}
        if len(keys) != int(drawn.group(1)):
            print(f"miss: {folder}: {len(keys)} distinct window clips against {drawn.group(1)} drawn")
            failed = True
        level = data.get("name", folder.name)
        entry = levels.setdefault(level, {"die": int(drawn.group(2)), "keys": set(), "markers": 0})
        entry["keys"] |= keys
        entry["markers"] += int(markers)
        status = check.get("status", "missing")
        if status != "pass":
            print(f"miss: {folder}: drc {status}")
            failed = True
        print(f"{str(folder):<40} {status:<8} {drawn.group(1):>8} {int(markers):>8}")
    for level, entry in levels.items():
        share = 100.0 * len(entry["keys"]) / entry["die"]
        print(f"{level}: {len(entry['keys'])} distinct windows of {entry['die']} ({share:.1f}%), "
              f"{entry['markers']} judged markers")
    print(f"drc_draws: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
