#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
KEEPOUT = 1.0
EDGE_TOLERANCE = 0.05
PARTITION = "txs_part"

LEVELS = {
    "part": {"pin_edge": "east", "layers": ("M1", "M5"), "own_chains": 4},
    "top": {"pin_edge": "south", "layers": ("M1", "M7"), "own_chains": 4},
}

# Order the top's port groups from west to east, as the DMA neighbour has them
TOP_PIN_ORDER = [
    "dec_valid", "dec_ready", "dec_data", "cpl_valid", "cpl_data",
    "db0_valid", "db1_valid", "db0_ready", "db1_ready", "db0_data", "db1_data",
    "reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata",
    "clk", "rst_n", "reg_clk", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
]

BUFFER_NAME = re.compile(r"^(BUF|INV|HB|CKINV)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE ENDCAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, check, detail):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {check:<14} {detail}", flush=True)


# Read the macros' class, size and pin directions from LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macro is macros.get(words[1]):
                    macro = None
    return macros


# Split a DEF section into its statements
def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r"^\s*-\s", match.group(1), flags=re.M) if part.strip()]


# Read what the checks need from DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = tuple(die)

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        width = count_x * step_x / units if count_x > 1 else step_x / units
        design["rows"].append((x / units, y / units, x / units + max(width, step_x / units), y / units))

    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        component = {"master": words[1], "status": None, "location": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            component["status"] = placed.group(1)
            component["location"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            component["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) / units for value in halo.groups())
        design["components"][words[0]] = component

    design["pins"] = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            rect = re.search(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if rect and placed:
                x, y = int(placed.group(1)), int(placed.group(2))
                x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
                orient = placed.group(3)
                if orient in ("S", "FS"):
                    y1, y2 = -y2, -y1
                if orient in ("S", "FN"):
                    x1, x2 = -x2, -x1
                if orient in ("E", "W", "FE", "FW"):
                    x1, y1, x2, y2 = y1, x1, y2, x2
                shapes.append((rect.group(1), (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
        design["pins"][words[0]] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }

    design["blockages"] = []
    for entry in statements(text, "BLOCKAGES"):
        if not entry.startswith("PLACEMENT") or "+ SOFT" in entry or "+ PARTIAL" in entry:
            continue
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append(tuple(int(value) / units for value in match.groups()))

    design["nets"] = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return design


# Measure a rectangle
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# Tell whether two rectangles share any area
def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


# Measure the area of a rectangle that the union of others leaves bare
def uncovered(box, covers):
    xs = sorted({box[0], box[2]} | {value for cover in covers for value in (cover[0], cover[2])
                                      if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for cover in covers for value in (cover[1], cover[3])
                                      if box[1] < value < box[3]})
    bare = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
            if not any(c[0] <= centre_x <= c[2] and c[1] <= centre_y <= c[3] for c in covers):
                bare += (right - left) * (top - bottom)
    return bare


# Find a placed component's outline
def macro_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


# Bound a set of rectangles
def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Measure the standard cells and the level's own macros over the placement
# area, which the rows and those macros span
def utilization(design, macros):
    own_macros = [macro_box(component, macros) for component in design["components"].values()
                  if component["location"] and component["master"] != PARTITION
                  and macros[component["master"]]["class"].startswith("BLOCK")]
    placement = bounding(design["rows"] + own_macros)
    cells = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            if component["master"] != PARTITION:
                macro_area += width * height
        elif master["class"] not in PHYSICAL_CLASSES:
            cells += width * height
    return 100.0 * (cells + macro_area) / area(placement), cells, macro_area, area(placement)


# Hold the utilization to the limit
def check_utilization(report, design, macros, level, label):
    if not design["rows"]:
        report.item(False, "utilization", f"{label}: the DEF has no rows")
        return
    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in macros})
    if missing:
        report.item(False, "utilization", f"{label}: no LEF for {' '.join(missing[:4])}")
        return
    value, cells, macro_area, placement = utilization(design, macros)
    report.item(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{label}: {value:.1f}% ({cells:.1f} um2 of cells and {macro_area:.1f} um2 of macros over "
                f"{placement:.1f} um2 of placement area), limit {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")


# Pick the macros and partitions out of the components
def block_components(design, macros):
    return {name: component for name, component in design["components"].items()
            if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}


# Find a halo, or rows kept clear, around every macro
def check_keepouts(report, design, macros):
    for name, component in sorted(block_components(design, macros).items()):
        if component["location"] is None:
            report.item(False, "keep-out", f"{name} is not placed")
            continue
        box = macro_box(component, macros)
        halo = component["halo"]
        if halo and min(halo) > 0:
            report.item(True, "keep-out", f"{name}: halo of {min(halo):.2f} um or more")
            continue
        grown = (box[0] - KEEPOUT, box[1] - KEEPOUT, box[2] + KEEPOUT, box[3] + KEEPOUT)
        crowding = [row for row in design["rows"] if overlap(grown, row)]
        report.item(not crowding, "keep-out",
                    f"{name}: no halo, and {len(crowding)} rows within {KEEPOUT:.2f} um")


# See that every signal pin touches the level's pin edge
def check_pin_edge(report, design, level):
    edge = LEVELS[level]["pin_edge"]
    die = design["die"]
    wrong = []
    signals = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        touches = False
        for _, x1, y1, x2, y2 in pin["shapes"]:
            if edge == "east" and abs(x2 - die[2]) <= EDGE_TOLERANCE:
                touches = True
            if edge == "south" and abs(y1 - die[1]) <= EDGE_TOLERANCE:
                touches = True
        if not touches:
            wrong.append(name)
    report.item(signals > 0 and not wrong, "pin edge",
                f"{signals - len(wrong)} of {signals} signal pins on the {edge} edge"
                + (f", not: {' '.join(wrong[:8])}" if wrong else ""))


# Compare the pins from west to east with the DMA order, bit 0 west
def check_pin_order(report, design):
    placed = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        x = (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
        placed.append((x, name))
    actual = [name for _, name in sorted(placed)]
    expected = []
    for group in TOP_PIN_ORDER:
        bits = sorted((int(match.group(2)), name) for name in actual
                      if (match := BUS_BIT.match(name)) and match.group(1) == group)
        expected.extend(name for _, name in bits)
        if group in actual:
            expected.append(group)
    strays = sorted(set(actual) - set(expected))
    first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    passed = not strays and first is None and len(actual) == len(expected)
    detail = f"{len(actual)} pins west to east in the DMA order, bit 0 west"
    if strays:
        detail = f"pins outside the order: {' '.join(strays[:8])}"
    elif first is not None:
        detail = f"pin {first} from the west is {actual[first]}, where {expected[first]} belongs"
    report.item(passed, "pin order", detail)


# Allow R0 or MY for memories, R0 for west partitions and MY for east ones
def check_orientations(report, design, macros, level):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    for name, component in sorted(block_components(design, macros).items()):
        orient = component["orient"]
        if component["master"] == PARTITION:
            box = macro_box(component, macros)
            west = (box[0] + box[2]) / 2 < centre
            wanted = {"N"} if west else {"FN"}
            detail = f"{name}: {orient}, {'west' if west else 'east'} partition wants {'R0' if west else 'MY'}"
        else:
            wanted = {"N", "FN"}
            detail = f"{name} ({component['master']}): {orient}, R0 or MY wanted"
        report.item(orient in wanted, "orientation", detail)


# Hold the margins and the channel between the partition rows to the limit,
# and see that hard placement blockages cover them
def check_channels(report, design, macros):
    die = design["die"]
    parts = [macro_box(component, macros) for component in design["components"].values()
             if component["master"] == PARTITION and component["location"]]
    if len(parts) != 4:
        report.item(False, "channels", f"{len(parts)} placed partitions, where the 2 x 2 array needs 4")
        return
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    spaces = []
    for column in ("west", "east"):
        boxes = [box for box in parts if ((box[0] + box[2]) / 2 < centre_x) == (column == "west")]
        south = [box for box in boxes if (box[1] + box[3]) / 2 < centre_y]
        north = [box for box in boxes if (box[1] + box[3]) / 2 >= centre_y]
        if len(south) != 1 or len(north) != 1:
            report.item(False, "channels", f"the {column} column does not hold one partition a row")
            return
        south, north = south[0], north[0]
        left, right = min(south[0], north[0]), max(south[2], north[2])
        if column == "west":
            spaces.append(("west margin", (die[0], die[1], left, die[3]), left - die[0]))
        else:
            spaces.append(("east margin", (right, die[1], die[2], die[3]), die[2] - right))
        spaces.append((f"{column} south margin", (left, die[1], right, south[1]), south[1] - die[1]))
        spaces.append((f"{column} north margin", (left, north[3], right, die[3]), die[3] - north[3]))
        spaces.append((f"{column} channel", (left, south[3], right, north[1]), north[1] - south[3]))
    for label, box, width in spaces:
        bare = uncovered(box, design["blockages"]) if area(box) > 0 else 0.0
        passed = -EDGE_TOLERANCE <= width <= CHANNEL_LIMIT and bare <= 1e-3
        report.item(passed, "channels", f"{label}: {width:.3f} um wide (limit {CHANNEL_LIMIT:.0f}), "
                    + ("covered by hard placement blockages" if bare <= 1e-3 else f"{bare:.1f} um2 not blocked"))


# Find cells placed inside hard placement blockages
def check_cells_in_channels(report, design, macros):
    blocked = design["blockages"]
    inside = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        width, height = master["size"]
        x, y = component["location"]
        box = (x, y, x + width, y + height)
        if any(overlap(box, blockage) for blockage in blocked):
            inside.append(name)
    report.item(not inside, "channels", f"{len(inside)} cells inside hard placement blockages"
                + (f", such as {inside[0]}" if inside else ""))


# Trace the scan chains from the scan_in ports through buffers to scan_out
def check_scan(report, design, macros, level):
    # Sort each net's pins into loads, leaving out its driver
    loads = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction", "") != "INPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = design["components"].get(owner)
            master = macros.get(component["master"]) if component else None
            if not master or master["pins"].get(pin, {}).get("direction", "") != "OUTPUT":
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def master_of(owner):
        return macros[design["components"][owner]["master"]]

    def is_buffer(owner):
        component = design["components"].get(owner)
        if component is None or not BUFFER_NAME.match(component["master"]):
            return False
        pins = master_of(owner)["pins"]
        signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
        return len(signals) == 2

    def buffer_output(owner):
        pins = master_of(owner)["pins"]
        return next(name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL")

    def is_scan_flop(owner):
        component = design["components"].get(owner)
        if component is not None and owner + "_scan_mux" in design["components"]:
            return True
        return component is not None and {"SI", "SE"} <= set(macros[component["master"]]["pins"])

    # Take a scan multiplexer's A2 as the SI of the flop behind it
    def chain_input(sink):
        owner, pin = sink
        if owner != "PIN" and pin == "A2" and owner.endswith("_scan_mux"):
            return owner[:-len("_scan_mux")], "SI"
        return sink

    # Find the loads of a net through buffers and inverters
    def sinks(net, depth=0):
        found = []
        for owner, pin in loads.get(net, []):
            if owner != "PIN" and is_buffer(owner) and depth < 32:
                output = net_of.get((owner, buffer_output(owner)))
                if output:
                    found.extend(sinks(output, depth + 1))
            else:
                found.append((owner, pin))
        return found

    chains = {}
    problems = []
    for port in sorted(design["pins"], key=lambda name: (len(name), name)):
        if not port.startswith("scan_in"):
            continue
        net = net_of.get(("PIN", port))
        targets = [chain_input(sink) for sink in sinks(net)] if net else []
        targets = [sink for sink in targets if sink[1] == "SI" or sink[0] != "PIN" and
                   design["components"][sink[0]]["master"] == PARTITION]
        if len(targets) != 1:
            problems.append(f"{port} reaches {len(targets)} chain starts")
            continue
        owner, pin = targets[0]
        if design["components"][owner]["master"] == PARTITION:
            out_pin = pin.replace("scan_in", "scan_out")
            ends = [sink for sink in sinks(net_of.get((owner, out_pin), ""))
                    if sink[0] == "PIN" and sink[1].startswith("scan_out")]
            if len(ends) != 1:
                problems.append(f"{owner}/{out_pin} reaches {len(ends)} scan_out ports")
                continue
            chains.setdefault(owner, []).append((port, ends[0][1], pin))
            continue

        # Walk the chain flop by flop
        length = 0
        seen = set()
        end = None
        while owner not in seen and is_scan_flop(owner):
            seen.add(owner)
            length += 1
            output = "QN" if "QN" in master_of(owner)["pins"] else "Q"
            following = [chain_input(sink) for sink in sinks(net_of.get((owner, output), ""))]
            following = [sink for sink in following
                         if sink[1] == "SI" or sink[0] == "PIN" and sink[1].startswith("scan_out")]
            if len(following) != 1:
                end = f"{owner} feeds {len(following)} scan inputs or ports"
                break
            owner, pin = following[0]
            if owner == "PIN":
                end = pin
                break
        if end is None or not end.startswith("scan_out"):
            problems.append(f"{port} ends at {end or owner} after {length} flops")
            continue
        chains.setdefault("own", []).append((port, end, length))

    own = chains.pop("own", [])
    expected = LEVELS[level]["own_chains"]
    report.item(len(own) == expected and not problems, "scan chains",
                f"{len(own)} chains of the {level} itself (limit {expected}): "
                + ", ".join(f"{start} -> {end} {length} flops" for start, end, length in own)
                + ("; " + "; ".join(problems) if problems else ""))
    if level == "top":
        parts = [name for name, component in design["components"].items() if component["master"] == PARTITION]
        for name in sorted(parts):
            through = chains.get(name, [])
            report.item(len(through) == LEVELS["part"]["own_chains"], "scan chains",
                        f"{len(through)} chains through {name} (limit {LEVELS['part']['own_chains']}): "
                        + ", ".join(f"{start} -> {end}" for start, end, _ in through))


# Read the routing layers from the flow's settings
def check_layers(report, settings_path, level):
    try:
        with open(settings_path) as handle:
            text = handle.read()
    except OSError as error:
        report.item(False, "layers", f"settings can't be read: {error}")
        return
    found = {}
    for match in re.finditer(r"^\s*(?:export\s+)?\w*?(MIN|MAX)_(?:ROUTING_)?LAYER\s*[:?]?=\s*(\S+)", text, re.M):
        found[match.group(1)] = match.group(2)
    low, high = LEVELS[level]["layers"]
    actual = (found.get("MIN"), found.get("MAX"))
    report.item(actual == (low, high), "layers",
                f"{settings_path} routes {actual[0]} to {actual[1]}, the {level} wants {low} to {high}")


# Run every check of one level and report each item
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of one level")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--floorplan", help="design at the floorplan, for the utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--only", help="run only the checks of this name, such as utilization")
    args = parser.parse_args()

    report = Report()
    print(f"check: {args.level} in {args.def_path}", flush=True)
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        floorplan = read_def(args.floorplan) if args.floorplan else design
    except (OSError, AttributeError, ValueError) as error:
        report.item(False, "inputs", f"can't be read: {error}")
        print("check: FAIL")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(report, floorplan, macros, args.level,
                                                  "at the floorplan" if args.floorplan else "as placed")),
        ("utilization", lambda: args.floorplan and print(
            f"NOTE  utilization    as placed: {utilization(design, macros)[0]:.1f}%, not judged", flush=True)),
        ("keep-out", lambda: check_keepouts(report, design, macros)),
        ("pin edge", lambda: check_pin_edge(report, design, args.level)),
        ("pin order", lambda: args.level == "top" and check_pin_order(report, design)),
        ("orientation", lambda: check_orientations(report, design, macros, args.level)),
        ("channels", lambda: args.level == "top" and check_channels(report, design, macros)),
        ("channels", lambda: args.level == "top" and check_cells_in_channels(report, design, macros)),
        ("scan chains", lambda: check_scan(report, design, macros, args.level)),
        ("layers", lambda: check_layers(report, args.settings, args.level)),
    ]
    if args.only:
        checks = [(name, check) for name, check in checks if name == args.only]
        if not checks:
            report.item(False, "inputs", f"no check is named {args.only}")
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, TypeError, ZeroDivisionError, StopIteration) as error:
            report.item(False, name, f"could not run: {type(error).__name__} {error}")

    print(f"check: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
