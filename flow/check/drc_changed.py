# DRC windows changed by an ECO
import argparse
import hashlib
import json
import math
import os
import signal
import subprocess
import sys
import textwrap
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_draws  # noqa: E402

# A clip of the sign-off command's DRC keeps every shape that comes within
# 0.6 um of its window. Measured on the release top's clips of seed 13: at
# 0.6 um every drawing shape of the layout is in the clip, and at 0.65 um
# some are not.
CLIP_MARGIN_UM = 0.6

POLYGON_SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def layer_name(layer, datatype):
    return f"{layer}/{datatype}"


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width() / drc_draws.PITCH_UM, 6))
        self.rows = math.ceil(round(die.height() / drc_draws.PITCH_UM, 6))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def windows(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]

    # Windows whose clip takes a shape of this bounding box. The margin is
    # widened by a nanometre so that rounding never drops a shape that only
    # touches the clip's edge.
    def touching(self, box, margin):
        reach = margin + 0.001
        first_column = math.ceil((box.left - reach - self.die.left) / self.width - 1)
        last_column = math.floor((box.right + reach - self.die.left) / self.width)
        first_row = math.ceil((box.bottom - reach - self.die.bottom) / self.height - 1)
        last_row = math.floor((box.top + reach - self.die.bottom) / self.height)
        return [(column, row)
                for column in range(max(0, first_column), min(self.columns - 1, last_column) + 1)
                for row in range(max(0, first_row), min(self.rows - 1, last_row) + 1)]


# Layouts of a worker process, read once
LAYOUTS = {}


def read_layouts(release, eco):
    if LAYOUTS:
        return
    for name, path in (("release", release), ("eco", eco)):
        layout = db.Layout()
        layout.read(path)
        LAYOUTS[name] = layout


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None and index >= 0 else None


def deep_region(layout, index, store, texts=False):
    if texts:
        return db.Region(layout.top_cell().begin_shapes_rec(index), store, "*", True, 1)
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


# Merged difference of one layer, flat. A layer that one layout lacks is
# taken whole from the other.
def difference(indexes, store, texts=False):
    regions = [deep_region(layout, index, store, texts)
               for layout, index in zip(LAYOUTS.values(), indexes) if index is not None]
    result = regions[0] ^ regions[1] if len(regions) == 2 else regions[0].merged()
    result.flatten()
    return result


# Boxes (dbu) of the shapes of both layouts that overlap a difference. A
# clip keeps whole shapes, so a long wire that changed at one end changes
# the clip of every window it passes.
def changed_shapes(changes, key):
    boxes = []
    for polygon in changes.each():
        area = db.Region(polygon)
        for layout in LAYOUTS.values():
            index = layer_index(layout, *key)
            if index is None:
                continue
            found = layout.top_cell().begin_shapes_rec_overlapping(index, polygon.bbox())
            found.shape_flags = POLYGON_SHAPES
            while not found.at_end():
                shape = found.shape().polygon.transformed(found.trans())
                if not (db.Region(shape) & area).is_empty():
                    box = shape.bbox()
                    boxes.append((box.left, box.bottom, box.right, box.top))
                found.next()
    return boxes


# Compare one layer of both layouts: merged geometry, then the text
# origins. Returns the layer, the difference's polygon count and the
# boxes of what changed.
def compare_layer(key):
    store = db.DeepShapeStore()
    store.threads = 1
    indexes = [layer_index(layout, *key) for layout in LAYOUTS.values()]

    geometry = difference(indexes, store)
    boxes = changed_shapes(geometry, key)

    texts = difference(indexes, store, True)
    for polygon in texts.each():
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
    return key, geometry.count() + texts.count(), boxes


# Texts of one cell, with their origins (dbu)
def cell_texts(layout, cell):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[(info.layer, info.datatype, text.string, str(text.trans), text.x, text.y)] += 1
    return found


# Boxes (dbu) of the texts that differ in a cell of both layouts, such as
# a label renamed in place, at every placement of the cell
def renamed_texts(release, eco):
    boxes = []
    for cell in release.each_cell():
        other = eco.cell(cell.name)
        if other is None:
            continue
        before, after = cell_texts(release, cell), cell_texts(eco, other)
        changes = (before - after) + (after - before)
        if not changes:
            continue
        for layout, target in ((release, cell), (eco, other)):
            top = layout.top_cell()
            if target.cell_index() == top.cell_index():
                placements = [db.ICplxTrans()]
            else:
                placements = []
                instances = db.RecursiveInstanceIterator(layout, top)
                instances.targets = [target.cell_index()]
                while not instances.at_end():
                    if instances.inst_cell().cell_index() == target.cell_index():
                        placements.append(instances.trans() * instances.inst_trans())
                    instances.next()
            for trans in placements:
                for *_, x, y in changes:
                    point = trans * db.Point(x, y)
                    boxes.append((point.x, point.y, point.x, point.y))
    return boxes


def draw_map(grid, mark):
    return ["  " + "".join(mark((column, row)) for column in range(grid[0]))
            for row in reversed(range(grid[1]))]


def window_list(windows, title=""):
    text = " ".join(f"({column},{row})" for column, row in sorted(windows))
    return textwrap.fill(text, 100, initial_indent=title, subsequent_indent="  ") if title else text


def compare(args):
    failed = False
    for path in (args.release, args.eco):
        if not Path(path).is_file():
            print(f"miss: {path}: no such GDS")
            failed = True
    if failed:
        print("drc_changed: FAIL")
        return 1

    # read both layouts and hold them to one top and die
    started = time.time()
    print(f"compare: reading {args.release} and {args.eco}", flush=True)
    read_layouts(args.release, args.eco)
    release, eco = LAYOUTS["release"], LAYOUTS["eco"]
    if release.top_cell().name != eco.top_cell().name:
        print(f"miss: top cells {release.top_cell().name} and {eco.top_cell().name} differ")
        failed = True
    if release.top_cell().dbbox() != eco.top_cell().dbbox():
        print(f"miss: dies {release.top_cell().dbbox()} and {eco.top_cell().dbbox()} differ, "
              "so the window grids differ")
        failed = True
    if release.dbu != eco.dbu:
        print(f"miss: database units {release.dbu} and {eco.dbu} differ")
        failed = True
    if failed:
        print("drc_changed: FAIL")
        return 1
    grid = Grid(release.top_cell().dbbox())
    dbu = release.dbu

    # order the layers by shape count, so the largest start first
    layers = {}
    for layout in (release, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = sum(cell.shapes(index).size() for cell in layout.each_cell())
            key = (info.layer, info.datatype)
            layers[key] = max(layers.get(key, 0), count)
    order = sorted(layers, key=lambda key: -layers[key])
    print(f"compare: {len(order)} layers on a grid of {grid.columns} x {grid.rows} windows, "
          f"{args.workers} workers", flush=True)

    # compare the layers
    changed = {}
    with ProcessPoolExecutor(args.workers, initializer=read_layouts,
                             initargs=(args.release, args.eco)) as pool:
        for key, count, boxes in pool.map(compare_layer, order):
            if count:
                print(f"compare: layer {layer_name(*key)}: {count} differing polygons, "
                      f"{len(boxes)} changed shapes", flush=True)
            for left, bottom, right, top in boxes:
                box = db.DBox(left * dbu, bottom * dbu, right * dbu, top * dbu)
                for window in grid.touching(box, args.margin):
                    changed.setdefault(window, set()).add(layer_name(*key))
    for left, bottom, right, top in renamed_texts(release, eco):
        box = db.DBox(left * dbu, bottom * dbu, right * dbu, top * dbu)
        for window in grid.touching(box, args.margin):
            changed.setdefault(window, set()).add("texts")
    seconds = time.time() - started

    # write the list and the summary
    identical = sorted(set(grid.windows()) - set(changed))
    result = {
        "release": {"path": args.release, "sha256": digest(args.release)},
        "eco": {"path": args.eco, "sha256": digest(args.eco)},
        "top": release.top_cell().name,
        "die_um": [grid.die.left, grid.die.bottom, grid.die.right, grid.die.top],
        "grid": [grid.columns, grid.rows],
        "margin_um": args.margin,
        "changed": [list(window) for window in sorted(changed)],
        "identical": [list(window) for window in identical],
        "layers": {f"{column},{row}": sorted(changed[(column, row)]) for column, row in sorted(changed)},
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    total = grid.columns * grid.rows
    print(f"release {args.release} sha256 {result['release']['sha256'][:8]}")
    print(f"eco     {args.eco} sha256 {result['eco']['sha256'][:8]}")
    print(f"{result['top']}: {len(changed)} changed and {len(identical)} identical windows of {total}, "
          f"clip margin {args.margin} um, {seconds:.0f} s")
    if changed:
        print(window_list(changed, "changed: "))
        for column, row in sorted(changed)[:40]:
            print(f"  ({column},{row}) {' '.join(sorted(changed[(column, row)]))}")
    print("map, north up: # changed, . identical")
    print("\n".join(draw_map(result["grid"], lambda window: "#" if window in changed else ".")))
    print(f"compare: written to {args.out}")
    return 0


def cover(args):
    failed = False
    data = json.loads(Path(args.changed).read_text())
    grid = tuple(data["grid"])
    changed = set(map(tuple, data["changed"]))
    identical = set(map(tuple, data["identical"]))
    print(f"{data['top']}: {len(changed)} changed windows from {args.changed}")

    # read the draws, on the ECO layout and on the release layout
    checked = {}
    for name, folders, write in (("eco", args.folders, True), ("release", args.earlier, False)):
        checked[name] = set()
        for folder in map(Path, folders):
            draw, misses = drc_draws.read_draw(folder, args.workers, write)
            if draw is not None:
                if data[name]["sha256"] not in (value for _, value in draw["layout"]):
                    misses.append(f"{folder}: not drawn on the {name} GDS {data[name]['sha256'][:8]}")
                if draw["grid"] != grid:
                    misses.append(f"{folder}: a grid of {draw['grid'][0]} x {draw['grid'][1]} windows")
                if draw["markers"]:
                    misses.append(f"{folder}: {draw['markers']} judged markers")
            for miss in misses:
                print(f"miss: {miss}")
            if misses or draw is None:
                failed = True
                continue
            hits = draw["windows"] & changed
            checked[name] |= draw["windows"]
            print(f"{name:<8} {str(folder):<44} {draw['drawn']:>5} windows, {len(hits):>4} changed")

    # changed windows need an ECO draw, identical ones may keep a release draw
    uncovered = changed - checked["eco"]
    kept = (identical & checked["release"]) - checked["eco"]
    unchecked = identical - checked["release"] - checked["eco"]
    for window in sorted(uncovered):
        print(f"miss: changed window ({window[0]},{window[1]}) is in no draw on the ECO layout")
    failed = failed or bool(uncovered)
    print(f"changed windows: {len(changed)}, {len(changed) - len(uncovered)} drawn on the ECO layout, "
          f"{len(uncovered)} not")
    print(f"identical windows: {len(identical)}, {len(identical & checked['eco'])} drawn on the ECO layout, "
          f"{len(kept)} keep a release draw, {len(unchecked)} in no draw")
    if args.earlier:
        print(window_list(kept, "keep a release draw: "))

    def mark(window):
        if window in changed:
            return "X" if window in uncovered else "#"
        if window in checked["eco"]:
            return "+"
        return "r" if window in kept else "."
    print("map, north up: # changed and drawn, X changed and not drawn, + identical and drawn,")
    print("  r identical with a release draw, . identical in no draw")
    print("\n".join(draw_map(grid, mark)))
    if args.out:
        Path(args.out).write_text(json.dumps({
            "grid": list(grid),
            "changed_drawn": sorted(map(list, changed - uncovered)),
            "changed_not_drawn": sorted(map(list, uncovered)),
            "identical_drawn": sorted(map(list, identical & checked["eco"])),
            "identical_kept": sorted(map(list, kept)),
            "identical_unchecked": sorted(map(list, unchecked)),
        }) + "\n")
    print(f"drc_changed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


# Processes started by a process, at any depth, with their start times
def descendants(pid):
    children = {}
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append((int(stat.parent.name), fields[19]))
    found = []
    queue = [pid]
    while queue:
        for child in children.get(queue.pop(), []):
            found.append(child)
            queue.append(child[0])
    return found


def still_running(pid, started):
    try:
        return Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[19] == started
    except OSError:
        return False


# Stop a draw, its group and every process under it. The deck's runs start
# sessions of their own, so they are found by parentage and signalled by
# pid, each only while its start time still matches.
def stop(process):
    targets = set(descendants(process.pid))
    for number in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            pass
        for pid, started in targets:
            if still_running(pid, started):
                try:
                    os.kill(pid, number)
                except ProcessLookupError:
                    pass
        try:
            process.wait(30)
        except subprocess.TimeoutExpired:
            pass
        targets = {target for target in targets | set(descendants(process.pid)) if still_running(*target)}
        if process.poll() is not None and not targets:
            break
    process.wait()


def probe(args):
    failed = False
    data = json.loads(Path(args.changed).read_text())
    changed = set(map(tuple, data["changed"]))
    grid = tuple(data["grid"])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    seeds = seed_list(args.seeds)
    print(f"probe: {len(seeds)} seeds of {args.config}, {args.parallel} at once, "
          f"{len(changed)} changed windows", flush=True)

    # start each draw, and stop it once the deck has started on its clips
    pending = [seed for seed in seeds if args.again or not (out / str(seed) / "windows.json").exists()]
    running = {}
    while pending or running:
        while pending and len(running) < args.parallel:
            seed = pending.pop(0)
            command = ["nice", "-n", "19", "signoff", "run", args.config, "--only", "drc",
                       "--seed", str(seed), "-j", str(args.jobs), "--out", str(out / str(seed))]
            log = open(out / f"{seed}.log", "w")
            running[seed] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                              stdin=subprocess.DEVNULL, start_new_session=True),
                             time.time(), log)
            print(f"probe: seed {seed} started, pid {running[seed][0].pid}", flush=True)
        time.sleep(args.poll)
        for seed, (process, begun, log) in list(running.items()):
            clips = out / str(seed) / "drc"
            started = any(clips.glob("window*.log.cmd"))
            late = time.time() - begun > args.limit * 60
            if not started and not late and process.poll() is None:
                continue
            stop(process)
            log.close()
            del running[seed]
            if not started:
                reason = f"exit {process.returncode}" if not late else f"no clips after {args.limit} min"
                print(f"miss: seed {seed}: {reason}, see {out / f'{seed}.log'}", flush=True)
                failed = True
                continue

            # place the clips, then drop them
            windows, seed_grid, unplaced = drc_draws.draw_windows(out / str(seed), args.workers)
            if unplaced or tuple(seed_grid) != grid:
                print(f"miss: seed {seed}: {len(unplaced)} clips unplaced, grid {seed_grid}", flush=True)
                failed = True
                continue
            if not args.keep_clips:
                for clip in clips.glob("window*.gds"):
                    clip.unlink()
            print(f"probe: seed {seed} stopped after {(time.time() - begun) / 60:.0f} min, "
                  f"{len(set(windows))} windows", flush=True)

    # report which seeds take which changed windows
    hits = {}
    print(f"{'seed':>5} {'windows':>8} {'changed':>8}  changed windows drawn")
    for seed in seeds:
        listing = out / str(seed) / "windows.json"
        if not listing.exists():
            continue
        windows = set(map(tuple, json.loads(listing.read_text())["windows"]))
        hits[seed] = windows & changed
        print(f"{seed:>5} {len(windows):>8} {len(hits[seed]):>8}  {window_list(hits[seed])}")

    # choose seeds greedily until every changed window is drawn
    chosen = []
    left = set(changed)
    while left:
        best = max(hits, key=lambda seed: len(hits[seed] & left), default=None)
        if best is None or not hits[best] & left:
            break
        chosen.append(best)
        left -= hits[best]
    print(f"seeds that draw every changed window: {' '.join(map(str, chosen)) or 'none'}")
    if left:
        print(window_list(left, f"miss: {len(left)} changed windows in none of the probed seeds: "))
        failed = True
    (out / "probe.json").write_text(json.dumps({
        "config": args.config, "changed": args.changed,
        "seeds": {str(seed): sorted(map(list, windows)) for seed, windows in hits.items()},
        "chosen": chosen, "not_drawn": sorted(map(list, left)),
    }) + "\n")
    print(f"drc_changed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("compare", help="list the windows whose clips differ between two GDS files")
    step.add_argument("release")
    step.add_argument("eco")
    step.add_argument("--out", required=True, help="JSON list of changed and identical windows")
    step.add_argument("--margin", type=float, default=CLIP_MARGIN_UM)
    step.add_argument("--workers", type=int, default=4)
    step.set_defaults(run=compare)

    step = commands.add_parser("cover", help="check that draws on the ECO layout take every changed window")
    step.add_argument("changed")
    step.add_argument("folders", nargs="*", help="finished draws on the ECO layout")
    step.add_argument("--earlier", nargs="*", default=[], help="finished draws on the release layout")
    step.add_argument("--out", help="JSON of the windows by how they are checked")
    step.add_argument("--workers", type=int, default=4)
    step.set_defaults(run=cover)

    step = commands.add_parser("probe", help="start draws and list the changed windows that each takes")
    step.add_argument("changed")
    step.add_argument("--config", required=True)
    step.add_argument("--seeds", default="1-8", help="e.g. 1-8 or 3,5,9-12")
    step.add_argument("--out", default="build/signoff-drc-probe")
    step.add_argument("--parallel", type=int, default=2)
    step.add_argument("--jobs", type=int, default=2)
    step.add_argument("--workers", type=int, default=2)
    step.add_argument("--limit", type=float, default=45, help="minutes to wait for a draw's clips")
    step.add_argument("--poll", type=float, default=10)
    step.add_argument("--again", action="store_true", help="probe seeds that already have a window list")
    step.add_argument("--keep-clips", action="store_true")
    step.set_defaults(run=probe)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
