#!/usr/bin/env python3
"""Power breakdown by class of cell and by unit"""

import argparse
import collections
import json
import re
import sys
import tomllib

MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp5)")
FLOP = re.compile(r"^(SDF|DFF|DHLx|DLLx|SDFL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE")

# class order in the tables
CLASSES = [
    "memory", "partition", "clock buffer", "clock gate", "flop behind a gate",
    "flop without a gate", "hold buffer", "port buffer", "repair buffer",
    "tie", "logic",
]


class ParseError(Exception):
    pass


def fail(message):
    print(f"breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ParseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                raise ParseError(f"{path}:{number}: not a number in {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise ParseError(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], values)
    return rows


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*)\);\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;\s*$")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of the flat netlist."""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(";", 1)
    if not body[0].lstrip().startswith("module "):
        raise ParseError(f"{path}: no module header")
    statement = []
    for number, line in enumerate(body[1].splitlines(), 1):
        if not line.strip() and not statement:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";") and line.strip() != "endmodule":
            continue
        joined = " ".join(statement)
        statement = []
        if joined == "endmodule":
            continue
        if DECLARATION.match(joined):
            continue
        match = INSTANCE.match(joined)
        if not match:
            raise ParseError(f"{path}: statement ending at line {number + 1} not read: {joined[:120]}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = dict(CONNECTION.findall(pins))
        if pins.strip() and not connections:
            raise ParseError(f"{path}: no pins read on {name}")
        instances[name] = (cell, connections)
    if statement:
        raise ParseError(f"{path}: unfinished statement at the end")
    return instances


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "own registers"


def classify(rows, netlist, macro_cells, partition_cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out") or pin.startswith("Q"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # trace each clock pin back to the root, through buffers and gates
    kind = {}
    gated = {}

    def trace(net):
        seen_gate = False
        while net in drivers:
            source = drivers[net]
            cell, pins = netlist[source]
            if GATE.match(cell):
                kind[source] = "clock gate"
                seen_gate = True
                net = pins.get("CLK")
            elif BUFFER.match(cell):
                kind[source] = "clock buffer"
                net = pins.get("A")
            else:
                break
        return seen_gate

    for name, (cell, pins) in netlist.items():
        if FLOP.match(cell):
            clock = pins.get("CLK")
            if clock is None:
                raise ParseError(f"flop {name} ({cell}) has no CLK pin")
            gated[name] = trace(clock)
        elif cell.startswith(MACRO_PREFIXES) or cell in partition_cells:
            for pin, net in pins.items():
                if pin.lower() in ("clk", "clock") and net:
                    trace(net)

    # give each logic gate the unit of the nearest register or memory it feeds
    unit = {}
    frontier = collections.deque()
    for name, (cell, pins) in netlist.items():
        if FLOP.match(cell) or cell.startswith(MACRO_PREFIXES) or cell in partition_cells:
            label = unit_of(name)
            unit[name] = label
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
                    frontier.append((net, label))
    while frontier:
        net, label = frontier.popleft()
        source = drivers.get(net)
        if source is None or source in unit:
            continue
        unit[source] = label
        for pin, inner in netlist[source][1].items():
            if pin not in OUTPUT_PINS:
                frontier.append((inner, label))

    table = {}
    for name, (cell, values) in rows.items():
        if PHYSICAL.match(cell) and sum(values) == 0:
            continue
        if cell in macro_cells:
            group = "memory"
        elif cell in partition_cells:
            group = "partition"
        elif name in kind:
            group = kind[name]
        elif name in gated:
            group = "flop behind a gate" if gated[name] else "flop without a gate"
        elif name.startswith("hold"):
            group = "hold buffer"
        elif re.match(r"^(input|output)\d+$", name):
            group = "port buffer"
        elif re.match(r"^(rebuffer|split|wire|max_cap|max_length|remap|place|load_slew|fanout)\d+", name):
            group = "repair buffer"
        elif TIE.match(cell):
            group = "tie"
        elif PHYSICAL.match(cell):
            raise ParseError(f"physical cell {name} ({cell}) draws power")
        else:
            group = "logic"
        if name not in netlist and group not in ("memory", "partition"):
            raise ParseError(f"instance {name} of the power table is not in the netlist")
        table[name] = (group, unit.get(name, unit_of(name)), cell, values)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block and the sign-off output folder of its own run")
    parser.add_argument("--json", help="write the tables here")
    parser.add_argument("--top", type=int, default=12, help="largest consumers to list")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        with open(args.limits, "rb") as handle:
            fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        rows = read_instances(f"{args.run}/power/instances.tsv")
        netlist = read_netlist(f"{args.run}/layout/final.v")
        blocks = {}
        for entry in args.block:
            cell, run = entry.split("=", 1)
            with open(f"{run}/report.json") as handle:
                blocks[cell] = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError, ParseError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    # a hardened block counts at its own run's power, as in the sign-off
    fixed = {**fixed, **{cell: power for cell, power in blocks.items() if cell not in fixed}}
    partition_cells = set(blocks)
    macro_cells = {cell for cell, _ in rows.values() if cell.startswith(MACRO_PREFIXES)}
    try:
        table = classify(rows, netlist, macro_cells, partition_cells)
    except ParseError as error:
        fail(str(error))

    # add the fixed estimates that the sign-off adds to each memory and block
    partition_mw = {}
    for name, (cell, values) in rows.items():
        if cell in partition_cells:
            partition_mw[name] = None
    fixed_total = 0.0
    fixed_by_class = collections.Counter()
    for name, (group, _, cell, _) in table.items():
        if cell in fixed:
            fixed_total += fixed[cell]
            fixed_by_class[group] += fixed[cell]
        elif group == "partition":
            fail(f"partition {name}: its own run's power is not given; run the partition's breakdown")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    for name, (group, unit, cell, values) in table.items():
        entry = by_class[group]
        entry[0] += 1
        for k in range(4):
            entry[k + 1] += values[k] * 1e3
        by_unit[unit][group][0] += 1
        by_unit[unit][group][1] += values[3] * 1e3
        by_cell[(group, cell)][0] += 1
        by_cell[(group, cell)][1] += values[3] * 1e3

    instance_mw = sum(entry[4] for entry in by_class.values())
    total_mw = instance_mw + fixed_total
    reported = figures.get("power_mw")
    if reported is None:
        fail("report.json has no power_mw")
    if abs(total_mw - reported) > 1e-3 * reported:
        fail(f"the table and fixed estimates give {total_mw:.3f} mW, the sign-off {reported:.3f} mW")

    print(f"power of {args.run}: {reported:.2f} mW over {figures.get('workload_ns', 0):.0f} ns")
    print("sign-off groups (mW): " + ", ".join(
        f"{key} {figures[key + '_power_mw']:.2f}" for key in
        ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")))
    print(f"fixed memory and block estimates: {fixed_total:.2f} mW")
    print()
    print(f"{'class':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for group in CLASSES:
        if group not in by_class:
            continue
        count, internal, switching, leakage, total = by_class[group]
        total_with_fixed = total + fixed_by_class[group]
        print(f"{group:22s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total_with_fixed:8.3f} {100 * total_with_fixed / reported:5.1f}%")
    print(f"{'total':22s} {sum(e[0] for e in by_class.values()):7d} {'':9s} {'':9s} {'':8s} {reported:8.3f}")
    print()
    print("by unit (mW; cells):")
    groups = [g for g in CLASSES if g in by_class and g not in ("memory", "partition")]
    print(f"{'unit':18s} " + " ".join(f"{g[:14]:>14s}" for g in groups))
    for unit in sorted(by_unit, key=lambda u: -sum(v[1] for v in by_unit[u].values())):
        cells = by_unit[unit]
        print(f"{unit:18s} " + " ".join(
            f"{cells[g][1]:7.3f} {cells[g][0]:6d}" if g in cells else f"{'':14s}" for g in groups))
    print()
    print(f"largest consumers by class and cell (mW):")
    for (group, cell), (count, total) in sorted(by_cell.items(), key=lambda x: -x[1][1])[:args.top]:
        print(f"  {group:22s} {cell:28s} {count:7d} {total:8.3f}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({
                "power_mw": reported,
                "fixed_mw": fixed_total,
                "classes": {g: dict(zip(["cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], v))
                            for g, v in by_class.items()},
                "units": {u: {g: {"cells": v[0], "mw": v[1]} for g, v in groups_.items()}
                          for u, groups_ in by_unit.items()},
            }, handle, indent=1)
    print("breakdown: PASS")


if __name__ == "__main__":
    main()
