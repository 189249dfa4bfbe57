#!/usr/bin/env python3
# Cell counts of both levels

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
import textwrap
from collections import Counter
from pathlib import Path

LEVELS = ("txs_part", "txs_top")
STAGES = ("place", "route", "final")
CHARGE_REGISTERS = r"s3_(queue|group|node|branch)_charge\[\d+\]"

# Units of each level, as instance path prefixes, most specific first. The
# own cells of an instance go to the first row whose prefix it carries, and
# the level's own cells (the empty path) to the row of the empty prefix.
PART_UNITS = (
    ("level A and B", "level A searches (8)", ("u_select/g_level_a",)),
    ("level A and B", "level B search", ("u_select/u_level_b",)),
    ("queues", "update queue", ("u_update_queue",)),
    ("queues", "doorbell queue", ("u_doorbell_queue",)),
    ("queues", "follow-on read queue", ("u_pipe/u_follow_queue",)),
    ("pipeline control", "issue and refresh", ("u_issue", "u_refresh")),
    ("rest", "group and queue searches", ("u_pipe/u_group_search", "u_pipe/u_queue_search")),
    ("rest", "memory wrappers", ("u_pipe/g_tag", "u_pipe/g_flag", "u_pipe/g_group", "u_pipe/u_group_weight")),
    ("node entries", "clock gates of the entries", ("u_nodes/",)),
    ("node entries", "node and branch entries", ("u_nodes",)),
    ("level A and B", "clock gates of the selection", ("u_select",)),
    ("rest", "pipeline registers, tag arithmetic, memory access", ("u_pipe/",)),
    ("port registers", "port registers and register access hold",
     ("", "u_vt_gate", "u_upd_gate", "u_db_gate", "u_cfg_gate", "u_access_gate")),
)

# Instances whose own cells are split further. Each part takes the cells
# that no earlier part took: all registers and clock gates ("storage"), the
# logic that only feeds the inputs of the named registers and clock gate
# instances ("registers", with those registers if the flag is set), the logic
# that only feeds the named outputs of the module ("outputs"), or whatever is
# left ("rest").
PART_SPLITS = {
    "u_nodes": (
        ("node entries", "registers", "storage", None, False),
        ("node entries", "write decode, clock enables, wake and eligibility compares, state update",
         "registers", r".*", False),
        ("node entries", "read ports to the pipeline", "outputs",
         r"(read_\w+|weight_read|branch_weight_read|state_read|branch_\w+_read)(\[\d+\])?", False),
        ("node entries", "entry views to level A", "outputs",
         r"(busy|stale|offerable|eligible|finish|path|winner|winner_starts|winner_finishes|branch_start"
         r"|branch_finish|backlogged)(\[\d+\])?", False),
        ("node entries", "shared by the above", "rest", None, False),
    ),
    "u_select": (
        ("level A and B", "pairwise orders (448 bits) and sibling compares", "registers",
         r"(finish|path)_swap\[\d+\]", True),
        ("level A and B", "choice, credit and output registers", "rest", None, False),
    ),
    "u_pipe": (
        ("multipliers", "charge products (4)", "registers", CHARGE_REGISTERS, False),
        ("rest", "pipeline registers, tag arithmetic, memory access", "rest", None, False),
    ),
}

# The run across the borders renames the module ports, so only the pipeline,
# whose charge registers keep their names, is split there
PART_ACROSS_SPLITS = {"u_pipe": PART_SPLITS["u_pipe"]}

PART_ORDER = (
    ("node entries", "registers"),
    ("node entries", "write decode, clock enables, wake and eligibility compares, state update"),
    ("node entries", "read ports to the pipeline"),
    ("node entries", "entry views to level A"),
    ("node entries", "shared by the above"),
    ("node entries", "clock gates of the entries"),
    ("level A and B", "pairwise orders (448 bits) and sibling compares"),
    ("level A and B", "level A searches (8)"),
    ("level A and B", "level B search"),
    ("level A and B", "choice, credit and output registers"),
    ("level A and B", "clock gates of the selection"),
    ("multipliers", "charge products (4)"),
    ("queues", "update queue"),
    ("queues", "doorbell queue"),
    ("queues", "follow-on read queue"),
    ("pipeline control", "issue and refresh"),
    ("rest", "group and queue searches"),
    ("rest", "memory wrappers"),
    ("rest", "pipeline registers, tag arithmetic, memory access"),
    ("port registers", "port registers and register access hold"),
)

TOP_UNITS = (
    ("stations", "outbound and return stations (4 each)", ("u_outbound", "u_return")),
    ("queues", "candidate queues (4)", ("g_cand",)),
    ("completion path", "completion lookup", ("u_cpl_lookup/",)),
    ("completion path", "completion routing", ("u_cpl_route",)),
    ("root", "partition node tags and V", ("u_tags",)),
    ("root", "root selection", ("u_root",)),
    ("ports", "decision output", ("u_dec_out",)),
    ("ports", "doorbell intake and queues", ("u_db_intake",)),
    ("register port", "register port, engine and synchronizers",
     ("u_reg_port", "u_reg_engine", "u_abort_sync", "u_pending_sync", "u_done_sync")),
    ("control", "control and reset synchronizers", ("u_control", "u_core_reset_sync", "u_port_reset_sync", "u_core_live_sync")),
    ("rest", "top's own logic", ("",)),
)
TOP_SPLITS = {
    "u_cpl_lookup": (
        ("multipliers", "charge products of V and the partition node (2)", "registers", r"[vp]charge\[\d+\]",
         False),
        ("completion path", "completion lookup", "rest", None, False),
    ),
}
TOP_ORDER = (
    ("stations", "outbound and return stations (4 each)"),
    ("queues", "candidate queues (4)"),
    ("completion path", "completion lookup"),
    ("multipliers", "charge products of V and the partition node (2)"),
    ("completion path", "completion routing"),
    ("root", "partition node tags and V"),
    ("root", "root selection"),
    ("ports", "decision output"),
    ("ports", "doorbell intake and queues"),
    ("register port", "register port, engine and synchronizers"),
    ("control", "control and reset synchronizers"),
    ("rest", "top's own logic"),
)


class Failure(Exception):
    pass


def progress(text):
    print(f"size: {text}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.functions = {}

    def inverter(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return False
        return re.sub(r"[\s()]", "", self.functions.get(outputs[0], "")) == f"!{inputs[0]}"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"can't read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")

        # Walk the groups, keeping cells, their pins and their sequential groups
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(argument, LibertyCell(argument))
                elif cell and group in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 1:
                    pin = argument
                    cell.pins.setdefault(pin, "internal")
                elif cell and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
            elif close:
                if not stack:
                    raise Failure(f"unbalanced braces in {path}")
                ended = stack.pop()
                if ended == "cell":
                    cell = None
                if ended in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
            elif cell and key:
                value = value.strip().strip('"')
                if key == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                    cell.pins[pin] = value
                elif key == "function" and pin is not None and stack[-1] in ("pin", "bus"):
                    cell.functions[pin] = value
                elif key == "clock" and pin is not None and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
        if stack:
            raise Failure(f"{path} ends inside a group")
    return cells


# Netlists

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+\s)*?)\s*\)\s*(?:,|$)", re.S)
PIN = re.compile(r"(?:^|[\s,])\.\w+\s*\(")
NET = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+$|^\d+$")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = []

    def bits(self, expression, where):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise Failure(f"{where}: can't read the concatenation {expression[:60]}")
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.bits(part, where))
            return bits
        if CONSTANT.match(expression):
            return []
        match = NET.match(expression)
        if not match:
            raise Failure(f"{where}: can't read the net {expression[:60]}")
        name = plain(match.group(1))
        if match.group(2) is None:
            if name in self.widths:
                return [f"{name}[{index}]" for index in self.widths[name]]
            return [name]
        if match.group(3) is None:
            return [f"{name}[{match.group(2)}]"]
        return [f"{name}[{index}]" for index in bit_range(int(match.group(2)), int(match.group(3)))]


def split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise Failure(f"text after the last statement: {''.join(current).strip()[:60]}")
    return [statement for statement in statements if statement]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"can't read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        where = f"{path}: module {module.name}"
        statements = split_statements(match.group(3))

        # Take the declarations first, so that a whole bus expands to its bits
        for statement in statements:
            declaration = DECLARATION.match(statement)
            if not declaration:
                continue
            kind, has_range, high, low, names = declaration.groups()
            indices = bit_range(int(high), int(low)) if has_range else None
            for name in split_top(names):
                name = plain(name)
                if indices is not None:
                    module.widths[name] = indices
                if kind in ("input", "output", "inout"):
                    bits = [f"{name}[{index}]" for index in indices] if indices is not None else [name]
                    for bit in bits:
                        module.ports[bit] = kind

        # Read the instances and their connections
        for statement in statements:
            if DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                raise Failure(f"{where}: assignments are not read: {statement[:60]}")
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{where}: can't read the statement {statement[:60]}")
            cell_type, name, connections = instance.groups()
            pins = {}
            for connection in CONNECTION.finditer(connections):
                pins[connection.group(1)] = module.bits(connection.group(2), where)
            if len(pins) != len(PIN.findall(connections)):
                raise Failure(f"{where}: can't read the connections of {plain(name)}")
            module.cells.append((plain(cell_type), plain(name), pins))
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def find_top(modules, top):
    if top not in modules:
        raise Failure(f"no module {top} in the netlist")
    return modules[top]


# Cell classes

class Library:
    def __init__(self, liberty, macros, partition):
        self.liberty = liberty
        self.macros = set(macros)
        self.partition = partition

    def kind(self, cell_type):
        if cell_type in self.macros:
            return "macro"
        if cell_type == self.partition:
            return "partition"
        cell = self.liberty.get(cell_type)
        if cell is None:
            raise Failure(f"cell type {cell_type} has no Liberty view and is no macro")
        if cell.clock_gate:
            return "clock gate"
        if cell.sequential:
            return "register"
        return "logic"


    def cells(self, cell_type):
        """The cell's kind, with the inverters counted once more apart."""
        counts = Counter({self.kind(cell_type): 1})
        cell = self.liberty.get(cell_type)
        if cell is not None and cell.inverter():
            counts["inverter"] += 1
        return counts


def instance_tree(modules, top, library):
    """Own cells of every module instance, by path, as counters of cell kinds."""
    tree = {}

    def walk(module, path):
        own = Counter()
        for cell_type, name, _ in module.cells:
            if cell_type in modules:
                walk(modules[cell_type], f"{path}/{name}" if path else name)
            else:
                own += library.cells(cell_type)
        tree[path] = (module.name, own)

    walk(find_top(modules, top), "")
    return tree


def standard_cells(counter):
    return counter["logic"] + counter["register"] + counter["clock gate"]


# Fan-in cones inside one module

class Graph:
    def __init__(self, modules, module, library):
        self.module = module
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = {}
        for index, (cell_type, name, pins) in enumerate(module.cells):
            inputs = []
            outputs = []
            if cell_type in modules:
                kind = "module"
                for pin, bits in pins.items():
                    (outputs if port_direction(modules[cell_type], pin) == "output" else inputs).extend(bits)
            else:
                kind = library.kind(cell_type)
                liberty = library.liberty.get(cell_type)
                for pin, bits in pins.items():
                    direction = liberty.pins.get(pin) if liberty else "inout"
                    if direction is None:
                        raise Failure(f"{cell_type} has no pin {pin} in its Liberty view")
                    if direction == "output":
                        outputs.extend(bits)
                    elif not liberty or pin not in liberty.clock_pins:
                        inputs.extend(bits)
            self.kinds.append(kind)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            for bit in outputs:
                self.drivers[bit] = index
            for bit in inputs:
                self.loads.setdefault(bit, []).append(index)

    def registers(self, pattern):
        """Registers, clock gates and module instances named like the pattern."""
        named = re.compile(pattern + r"(\$\S*)?")
        return {index for index, (_, name, _) in enumerate(self.module.cells)
                if self.kinds[index] in ("register", "clock gate", "module") and named.fullmatch(name)}

    def output_bits(self, pattern):
        named = re.compile(pattern)
        return {bit for bit, direction in self.module.ports.items() if direction == "output" and named.fullmatch(bit)}

    def cone(self, start, target_cells, target_bits, free):
        """Logic cells in free that reach only the targets, and the whole cone."""
        cone = set()
        frontier = list(start)
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver in cone or driver not in free or self.kinds[driver] != "logic":
                continue
            cone.add(driver)
            frontier.extend(self.inputs[driver])

        # Drop the cells with a load outside the cone, until none is left
        own = set(cone)
        changed = True
        while changed:
            changed = False
            for index in list(own):
                for bit in self.outputs[index]:
                    port = self.module.ports.get(bit)
                    if (port in ("output", "inout") and bit not in target_bits) or any(
                            load not in own and load not in target_cells for load in self.loads.get(bit, [])):
                        own.discard(index)
                        changed = True
                        break
        return own, cone


def port_direction(child, pin):
    direction = child.ports.get(pin)
    if direction is None:
        for bit, bit_direction in child.ports.items():
            if bit.startswith(pin + "["):
                return bit_direction
        raise Failure(f"module {child.name} has no port {pin}")
    return direction


def split_module(modules, module, library, parts):
    """Split the own cells of a module into the parts, each taking what is still free."""
    graph = Graph(modules, module, library)
    free = {index for index, kind in enumerate(graph.kinds) if kind != "module"}
    results = []
    cones = {}
    for group, label, selector, pattern, with_registers in parts:
        taken = set()
        if selector == "storage":
            taken = {index for index in free if graph.kinds[index] in ("register", "clock gate")}
        elif selector == "registers":
            targets = graph.registers(pattern)
            if not targets:
                raise Failure(f"no register of {module.name} is named like {pattern}")
            start = [bit for index in targets for bit in graph.inputs[index]]
            taken, cone = graph.cone(start, targets, set(), free)
            cones[label] = (len(targets), len(cone), len(taken))
            targets = {index for index in targets if graph.kinds[index] != "module"}
            if with_registers:
                taken |= targets & free
        elif selector == "outputs":
            bits = graph.output_bits(pattern)
            if not bits:
                raise Failure(f"no output of {module.name} is named like {pattern}")
            taken, cone = graph.cone(bits, set(), bits, free)
            cones[label] = (len(bits), len(cone), len(taken))
        elif selector == "rest":
            taken = set(free)
        else:
            raise Failure(f"unknown selector {selector}")
        free -= taken
        results.append(((group, label), sum((library.cells(module.cells[index][0]) for index in taken), Counter())))
    if free:
        raise Failure(f"{len(free)} cells of {module.name} fall in no part")
    return results, cones


# Units

def breakdown(path, top, library, units, splits):
    modules = read_netlist(path)
    tree = instance_tree(modules, top, library)
    rows = {}
    cones = {}
    for instance, (module_name, own) in tree.items():
        if instance in splits:
            parts, found = split_module(modules, modules[module_name], library, splits[instance])
            if sum((counter for _, counter in parts), Counter()) != own:
                raise Failure(f"{path}: the parts of {instance} do not add up to its cells")
            for key, counter in parts:
                rows[key] = rows.get(key, Counter()) + counter
            cones.update(found)
            continue
        for group, label, prefixes in units:
            if any(instance == prefix or (prefix and instance.startswith(prefix)) for prefix in prefixes):
                rows[(group, label)] = rows.get((group, label), Counter()) + own
                break
        else:
            raise Failure(f"{path}: instance {instance} falls in no unit")
    total = sum(rows.values(), Counter())
    return rows, total, cones


def flat_counts(path, top, library):
    modules = read_netlist(path)
    module = find_top(modules, top)
    counter = Counter()
    for cell_type, _, _ in module.cells:
        if cell_type in modules:
            raise Failure(f"{path} is not flat: it instantiates module {cell_type}")
        counter += library.cells(cell_type)
    names = {name for _, name, _ in module.cells}
    return counter, names, modules, module


# Layouts

def read_dump(path):
    rows = []
    fillers = None
    listed = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# fillers\t"):
            fillers = int(fields[1])
        elif line.startswith("# rows\t"):
            listed = int(fields[1])
        elif line.startswith("# "):
            continue
        elif len(fields) == 5 and fields[4] in ("0", "1"):
            rows.append((fields[0].replace("\\", ""), fields[1], fields[2], fields[3], fields[4] == "1"))
        else:
            raise Failure(f"{path}:{line_number}: can't read {line[:60]}")
    if fillers is None or listed is None:
        raise Failure(f"{path} has no closing counts, so the listing is cut short")
    if listed != len(rows):
        raise Failure(f"{path} lists {len(rows)} instances, not the {listed} it announces")
    return rows, fillers


def layout_counts(path, synth_names, hold_names, macros, partition):
    rows, fillers = read_dump(path)
    counts = Counter(fillers=fillers)
    for name, master, cell_type, kind, clock in rows:
        if kind == "macro":
            counts["partitions" if master == partition else "macros"] += 1
            if master != partition and master not in macros:
                raise Failure(f"{path}: block {name} of {master} is no known macro")
        elif kind == "physical":
            if cell_type != "CORE_WELLTAP":
                raise Failure(f"{path}: physical cell {name} of type {cell_type} is not counted anywhere")
            counts["taps"] += 1
        elif kind == "logic":
            counts["counted"] += 1
            if name in synth_names:
                counts["from synthesis"] += 1
            elif hold_names.search(name):
                counts["hold buffers"] += 1
            elif clock:
                counts["clock tree"] += 1
            else:
                counts["other added"] += 1
        else:
            raise Failure(f"{path}: instance {name} is of kind {kind}")
    return counts


# Build records

def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_stamps(level_dirs, read_files):
    """Compare the sources and build files that the stamps list with those read here."""
    confirmed = set()
    sources = set()
    for level, folder in level_dirs.items():
        stamps = sorted(Path(folder, "stamps").glob("*"))
        if not stamps:
            raise Failure(f"{folder} has no stamps, so its sources are unknown")
        for stamp in stamps:
            for line in stamp.read_text().splitlines():
                match = re.match(r"^([0-9a-f]{32})  (\S+)$", line)
                if not match:
                    continue
                digest, listed = match.groups()
                parts = Path(listed).parts
                if parts[0] == "build" and len(parts) > 2 and parts[1] in level_dirs:
                    built = Path(level_dirs[parts[1]], *parts[2:])
                    if str(built) in read_files:
                        if md5(built) != digest:
                            raise Failure(f"{built} is not the file that {stamp} lists")
                        confirmed.add(str(built))
                elif parts[0] in ("rtl", "tools", "constraints", "flow"):
                    if not Path(listed).is_file():
                        raise Failure(f"{stamp} lists {listed}, which this checkout lacks")
                    if md5(listed) != digest:
                        raise Failure(f"{listed} differs from the one that built {stamp}")
                    sources.add(listed)
    return len(sources), confirmed


def commit_text():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tools/synth.tcl",
                                  "tools/synth_hier.tcl", "constraints"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"can't read the commit: {error}")
    return f"{commit} with local changes" if changed else commit


# Report

def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    return lines + [""]


def grouped(rows, order):
    totals = {}
    for group, _ in order:
        totals.setdefault(group, 0)
    for (group, _), counter in rows.items():
        totals[group] = totals.get(group, 0) + standard_cells(counter)
    return totals


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def write_report(path, f):
    part = f["txs_part"]
    top = f["txs_top"]
    stages = ("synth", "place", "final")
    out = [
        ".. Generated by flow/check/size_report.py through ``make size``. Do not edit",
        "   it: run ``make size SIZE_FLAGS='--record runs/sizes.rst'`` to renew it.",
        "",
        "Cell counts",
        "===========",
        "",
    ]
    out += paragraph(
        f"These counts were taken at commit {f['commit']} from a complete build whose stamps match the "
        f"{f['sources']} source files of this checkout that they list. The stamps confirm {f['confirmed']} "
        f"of the {f['read']} build files read ({f['unconfirmed']}).")
    out += paragraph(
        "A count takes every standard cell: logic, registers, clock gates, tie cells, buffers and inverters, "
        "the clock tree and the hold buffers. Macros, partition instances, tap cells and fillers are left out. "
        "The routed count is read from the final database with its fillers left out, and the routed database "
        "before fill is read as well.")
    rows = [[f"``{level}``"] + [number(f[level][stage]["counted"]) for stage in stages] for level in LEVELS]
    rows.append(["total (4 partitions and the top)"]
                + [number(4 * part[stage]["counted"] + top[stage]["counted"]) for stage in stages])
    out += table(["level", "synthesis", "placement", "routing"], rows)

    # Layout composition
    out += paragraph(
        "A layout cell counts as from synthesis when the synthesis netlist has an instance of its name, as a "
        f"hold buffer when its name is one that the hold repair gives (``{f['hold_names']}``), and as the clock "
        "tree when it drives a clock net. The rest are port buffers, repair buffers, resized copies and tie "
        "cells.")
    rows = []
    for level in LEVELS:
        for stage in STAGES:
            counts = f[level][stage]
            rows.append([f"``{level}`` {stage}", number(counts["counted"]), number(counts["from synthesis"]),
                         number(counts["clock tree"]), number(counts["hold buffers"]),
                         number(counts["other added"]), number(counts["taps"]), number(counts["fillers"]),
                         number(counts["macros"] + counts["partitions"])])
    out += table(["database", "counted", "from synthesis", "clock tree", "hold buffers", "other added",
                  "taps (left out)", "fillers (left out)", "macros and partitions (left out)"], rows)
    for level in LEVELS:
        route = f[level]["route"]["counted"]
        final = f[level]["final"]["counted"]
        if route == final:
            out += paragraph(f"The routed and final databases of ``{level}`` give the same count.")
        else:
            out += paragraph(f"The routed database of ``{level}`` gives {number(route)} cells and the final one "
                             f"{number(final)}.")

    # Partition by unit
    borders = f["part_borders"]
    across = f["part_across"]
    flat = part["synth"]["counted"]
    cone = f["part_borders_cones"]["charge products (4)"]
    flat_cone = f["part_flat_cone"]
    out += ["Partition by unit", "-----------------", ""]
    out += paragraph(
        "The flat netlist has no hierarchy, so the partition was synthesized twice more with every module kept "
        f"and the flow's settings otherwise. Built module by module, it has {number(borders['total'])} cells, "
        f"{share(borders['total'] - flat, flat)} more than the flat {number(flat)}, and "
        f"{number(borders['inverters'])} inverters against {number(part['synth']['inverters'])}. The flops "
        "that synthesis may use give only the inverted output, so a register bit that leaves its module needs "
        "an inverter there, which the flat run folds into the logic that reads the bit.")
    out += paragraph(
        "The table gives that run's cells by module instance, unscaled. Within the node entries, the level A "
        "and B module and the pipeline, a part takes the logic that feeds only its own registers, clock gates "
        "or outputs, and logic that feeds several parts is counted as shared.")
    rows = []
    for key in PART_ORDER:
        counter = borders["rows"].get(key, Counter())
        rows.append([key[0], key[1], number(standard_cells(counter)), number(counter["register"]),
                     number(counter["inverter"]), share(standard_cells(counter), borders["total"])])
    rows.append(["total", "", number(borders["total"]), number(borders["registers"]),
                 number(borders["inverters"]), "100.0%"])
    if set(borders["rows"]) - set(PART_ORDER):
        raise Failure(f"rows outside the table: {sorted(set(borders['rows']) - set(PART_ORDER))}")
    out += table(["unit", "part", "cells", "registers", "inverters", "share"], rows)
    out += paragraph(
        f"The charge products are the logic that feeds only the {cone[0]} charge registers of the pipeline: "
        f"{number(cone[2])} of the {number(cone[1])} cells in their fan-in cone. In the flat netlist the same "
        f"cone holds {number(flat_cone[1])} cells, of which {number(flat_cone[2])} feed nothing else.")
    out += paragraph(
        "Optimised across the module borders, with every cell then put back into a module, the partition has "
        f"{number(across['total'])} cells, the flat count. That run folds the searches into the modules around "
        "them and leaves the logic that it shared between modules at the partition's own level, so it is "
        "given by unit only.")
    borders_groups = grouped(borders["rows"], PART_ORDER)
    across_groups = grouped(across["rows"], PART_ORDER)
    rows = []
    for group in borders_groups:
        label = group if group != "port registers" else "port registers, and logic left at the partition's level"
        rows.append([label, number(borders_groups[group]), number(across_groups.get(group, 0))])
    rows.append(["total", number(borders["total"]), number(across["total"])])
    out += table(["unit", "module by module", "across the borders"], rows)

    # Top by unit
    top_rows = f["top_borders"]
    out += ["Top by unit", "-----------", ""]
    out += paragraph(
        f"Built module by module, the top has {number(top_rows['total'])} cells against the flat "
        f"{number(top['synth']['counted'])}.")
    rows = []
    for key in TOP_ORDER:
        counter = top_rows["rows"].get(key, Counter())
        rows.append([key[0], key[1], number(standard_cells(counter)), number(counter["register"]),
                     number(counter["inverter"]), share(standard_cells(counter), top_rows["total"])])
    rows.append(["total", "", number(top_rows["total"]), number(top_rows["registers"]),
                 number(top_rows["inverters"]), "100.0%"])
    if set(top_rows["rows"]) - set(TOP_ORDER):
        raise Failure(f"rows outside the table: {sorted(set(top_rows['rows']) - set(TOP_ORDER))}")
    out += table(["unit", "part", "cells", "registers", "inverters", "share"], rows)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(out).rstrip() + "\n")


# Run

def main():
    parser = argparse.ArgumentParser(description="Cell counts of both levels")
    parser.add_argument("--part", required=True, help="partition build folder")
    parser.add_argument("--top", required=True, help="top build folder")
    parser.add_argument("--part-across", required=True, help="partition netlist, optimised across the borders")
    parser.add_argument("--part-borders", required=True, help="partition netlist, built module by module")
    parser.add_argument("--top-borders", required=True, help="top netlist, built module by module")
    parser.add_argument("--part-view", required=True, help="the partition's timing view that the top read")
    parser.add_argument("--dumps", required=True, help="folder of the layout listings")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--partition", default="txs_part")
    parser.add_argument("--hold-names", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", help="also write the table to this file")
    args = parser.parse_args()

    try:
        figures = {"hold_names": args.hold_names}
        level_dirs = {"txs_part": args.part, "txs_top": args.top}
        read_files = {str(Path(folder, "synth.v")) for folder in level_dirs.values()}
        read_files |= {str(Path(folder, f"{stage}.odb")) for folder in level_dirs.values() for stage in STAGES}
        read_files.add(str(Path(args.part_view)))

        # Check that the build is of these sources
        progress("comparing the build's stamps with the checkout")
        figures["commit"] = commit_text()
        sources, confirmed = check_stamps(level_dirs, read_files)
        unconfirmed = sorted(read_files - confirmed)
        for path in unconfirmed:
            progress(f"no stamp confirms {path}")
        figures["sources"] = sources
        figures["confirmed"] = len(confirmed)
        figures["read"] = len(read_files)
        names = [f"the {Path(path).parent.name} {Path(path).name}" for path in unconfirmed]
        figures["unconfirmed"] = ("no stamp lists " + " or ".join(names)) if names else "every one"

        progress(f"reading {len(args.liberty)} Liberty files")
        library = Library(read_liberty(args.liberty), args.macros, args.partition)
        hold_names = re.compile(args.hold_names)

        # Count the flat netlists and the layouts of each level
        for level, folder in level_dirs.items():
            counter, names, modules, module = flat_counts(Path(folder, "synth.v"), level, library)
            figures[level] = {"synth": Counter(counted=standard_cells(counter), macros=counter["macro"],
                                               partitions=counter["partition"], inverters=counter["inverter"])}
            progress(f"{level} synthesis: {standard_cells(counter)} cells, {counter['register']} registers, "
                     f"{counter['macro']} macros")
            if level == "txs_part":
                graph = Graph(modules, module, library)
                targets = graph.registers(rf"u_pipe\.{CHARGE_REGISTERS}")
                if not targets:
                    raise Failure("the flat partition has no charge registers")
                start = [bit for index in targets for bit in graph.inputs[index]]
                own, cone = graph.cone(start, targets, set(), set(range(len(module.cells))))
                figures["part_flat_cone"] = (len(targets), len(cone), len(own))
            for stage in STAGES:
                counts = layout_counts(Path(args.dumps, f"{level}_{stage}.tsv"), names, hold_names,
                                       args.macros, args.partition)
                figures[level][stage] = counts
                progress(f"{level} {stage}: {counts['counted']} cells, {counts['taps']} taps and "
                         f"{counts['fillers']} fillers left out")

        # Break the hierarchical runs down by unit
        for key, path, top, units, splits in (
                ("part_borders", args.part_borders, "txs_part", PART_UNITS, PART_SPLITS),
                ("part_across", args.part_across, "txs_part", PART_UNITS, PART_ACROSS_SPLITS),
                ("top_borders", args.top_borders, "txs_top", TOP_UNITS, TOP_SPLITS)):
            rows, total, cones = breakdown(path, top, library, units, splits)
            figures[key] = {"rows": rows, "total": standard_cells(total), "registers": total["register"],
                            "inverters": total["inverter"]}
            figures[f"{key}_cones"] = cones
            progress(f"{key}: {standard_cells(total)} cells, {total['register']} registers")

        write_report(args.out, figures)
        progress(f"table written to {args.out}")
        if args.record:
            write_report(args.record, figures)
            progress(f"table recorded in {args.record}")
    except Failure as error:
        print(f"size: FAIL: {error}", flush=True)
        return 1
    print("size: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
