#!/usr/bin/env python3
"""Abstract comparison of a partition LEF or a top DEF with a release's reference"""

import argparse
import collections
import decimal
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "TIEOFF", "SCAN", "RESET"}
EDGES = ("W", "S", "E", "N")


class ReadError(Exception):
    pass


def decimal_text(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise ReadError(f"{where}: {text!r} is not a number")
    return format(value.normalize(), "f")


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise ReadError(f"{where}: {text!r} is not an integer")
    return text


def edge_order(pins, width, height):
    """Return order records: the signal pins along each edge, and those on none.

    pins maps a name to its boxes (x1, y1, x2, y2) as decimals, in the outline's
    own frame from (0, 0). West and east run south to north, south and north
    west to east.
    """
    along = collections.defaultdict(list)
    for name, boxes in pins.items():
        edge = None
        for box in boxes:
            x1, y1, x2, y2 = box
            touched = [e for e, hit in zip(EDGES, (x1 == 0, y1 == 0, x2 == width, y2 == height)) if hit]
            if touched:
                edge = touched[0]
                position = (y1 + y2) / 2 if edge in "WE" else (x1 + x2) / 2
                break
        if edge is None:
            along["inside"].append((0, name))
        else:
            along[edge].append((position, name))
    records = []
    for edge in (*EDGES, "inside"):
        for index, (_, name) in enumerate(sorted(along.get(edge, []))):
            records.append(("order", edge, str(index), name))
    return records


def lef_records(path):
    """Read a macro LEF into records: the outline, each pin and its shapes, and the pin order."""
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    tokens = text.split()
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(tokens):
            raise ReadError(f"{path}: the file ends inside a statement")
        words = tokens[position:position + count]
        position += count
        return words

    def statement():
        words = []
        while True:
            word = take()[0]
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def skip_block(name):
        while take()[0] != "END" or tokens[position] != name:
            pass
        take()

    records = []
    macros = 0
    while position < len(tokens):
        word = take()[0]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(word)
        elif word == "END" and tokens[position] == "LIBRARY":
            take()
            break
        elif word == "MACRO":
            macros += 1
            records += macro_records(path, take()[0], take, statement)
        else:
            raise ReadError(f"{path}: statement {word} not read")
    if macros != 1:
        raise ReadError(f"{path}: {macros} macros, one expected")
    return records


def macro_records(path, macro, take, statement):
    records = [("macro", macro)]
    width = height = None
    pins = {}
    while True:
        word = take()[0]
        where = f"{path}: macro {macro}"
        if word == "END":
            if take()[0] != macro:
                raise ReadError(f"{where}: END of another block")
            break
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            records.append((word.lower(), *statement()))
        elif word == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise ReadError(f"{where}: SIZE {' '.join(words)} not read")
            width, height = decimal.Decimal(words[0]), decimal.Decimal(words[2])
            records.append(("size", decimal_text(words[0], where), decimal_text(words[2], where)))
        elif word == "PIN":
            name = take()[0]
            pin, shapes = pin_records(f"{where} pin {name}", name, take, statement)
            records += [pin, *shapes]
            if pin[3] not in SUPPLY_USES:
                pins[name] = [tuple(decimal.Decimal(v) for v in shape[3:]) for shape in shapes]
        elif word == "OBS":
            while take()[0] != "END":
                pass
        else:
            raise ReadError(f"{where}: statement {word} not read")
    if width is None:
        raise ReadError(f"{path}: macro {macro} has no SIZE")
    if any(record[0] == "origin" and record[1:] != ("0", "0") for record in records):
        raise ReadError(f"{path}: macro {macro} has an ORIGIN other than 0 0")
    return records + edge_order(pins, width, height)


def pin_records(where, name, take, statement):
    direction, use = "-", "SIGNAL"
    shapes = []
    while True:
        word = take()[0]
        if word == "END":
            if take()[0] != name:
                raise ReadError(f"{where}: END of another block")
            break
        if word == "DIRECTION":
            direction = " ".join(statement())
            if direction not in DIRECTIONS:
                raise ReadError(f"{where}: direction {direction} not read")
        elif word == "USE":
            use = " ".join(statement())
            if use not in USES:
                raise ReadError(f"{where}: use {use} not read")
        elif word == "SHAPE":
            statement()
        elif word == "PORT":
            layer = None
            while True:
                inner = take()[0]
                if inner == "END":
                    break
                words = statement()
                if inner == "LAYER":
                    layer = words[0]
                elif inner == "RECT":
                    if words and words[0] == "MASK":
                        words = words[2:]
                    if layer is None or len(words) != 4:
                        raise ReadError(f"{where}: RECT {' '.join(words)} not read")
                    x1, y1, x2, y2 = (decimal.Decimal(decimal_text(w, where)) for w in words)
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    shapes.append(("shape", name, layer, *(format(v, "f") for v in box)))
                elif inner != "CLASS":
                    raise ReadError(f"{where}: port statement {inner} not read")
        else:
            raise ReadError(f"{where}: statement {word} not read")
    return ("pin", name, direction, use), shapes


# DEF orientations as maps of a shape's point around the pin's placement
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
PLACEMENT = {"PLACED", "FIXED", "COVER"}


def def_statements(path, sections):
    """Yield (section, words) of each statement in the named sections; stop after the last."""
    left = set(sections)
    section = None
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            if section is None:
                first = line.split()[:1]
                if first and first[0] in left:
                    section = first[0]
                    yield "count", [section, integer(line.split()[1], f"{path}:{number}")]
                elif first and first[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    yield first[0], line.replace(";", " ; ").split()[1:-1]
                continue
            if line.split()[:2] == ["END", section]:
                if words:
                    raise ReadError(f"{path}:{number}: unfinished statement in {section}")
                left.discard(section)
                section = None
                if not left:
                    return
                continue
            words += line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            while ";" in words:
                end = words.index(";")
                yield section, words[:end]
                words = words[end + 1:]
    if left:
        raise ReadError(f"{path}: no section {', '.join(sorted(left))}")


def def_records(path, blocks):
    """Read a DEF into records: its outline, each pin, its shapes and placement, the pin order and the blocks."""
    records = []
    die = None
    pins = {}
    found_blocks = 0
    declared = {}
    statements = collections.Counter()
    for section, words in def_statements(path, ("COMPONENTS", "PINS")):
        where = f"{path}: {section.lower()} {' '.join(words[:2])}"
        statements[section] += 1
        if section == "count":
            declared[words[0]] = int(words[1])
        elif section == "DESIGN":
            records.append(("design", *words))
        elif section == "UNITS":
            records.append(("units", *words))
        elif section == "DIEAREA":
            points = [integer(w, where) for w in words if w not in "()"]
            records.append(("diearea", *points))
            xs, ys = [int(p) for p in points[0::2]], [int(p) for p in points[1::2]]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "COMPONENTS":
            if len(words) >= 3 and words[2] in blocks:
                found_blocks += 1
                records += block_records(where, words)
        else:
            pin, shapes, places, boxes = def_pin(where, words)
            records += [pin, *shapes, *places]
            if boxes is not None:
                pins[pin[1]] = boxes
    if die is None:
        raise ReadError(f"{path}: no DIEAREA")
    for section, count in declared.items():
        if statements[section] != count:
            raise ReadError(f"{path}: {statements[section]} statements in {section}, {count} declared")
    if found_blocks == 0:
        raise ReadError(f"{path}: no instance of {', '.join(blocks)}")
    # Order the signal pins from the die's corner
    x0, y0 = die[0], die[1]
    moved = {name: [(x1 - x0, y1 - y0, x2 - x0, y2 - y0) for x1, y1, x2, y2 in boxes] for name, boxes in pins.items()}
    return records + edge_order(moved, die[2] - x0, die[3] - y0)


def points_after(words, at, where, count):
    values = []
    for _ in range(count):
        if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
            raise ReadError(f"{where}: a point expected at {' '.join(words[at:at + 4])}")
        values += [integer(words[at + 1], where), integer(words[at + 2], where)]
        at += 4
    return values, at


def def_pin(where, words):
    if words[:1] != ["-"] or len(words) < 2:
        raise ReadError(f"{where}: not a pin statement")
    name = words[1]
    direction, use, net, special = "-", "SIGNAL", "-", False
    ports = [[[], []]]
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise ReadError(f"{where}: '+' expected at {words[at]}")
        keyword = words[at + 1]
        at += 2
        if keyword == "NET":
            net = words[at]
            at += 1
        elif keyword == "SPECIAL":
            special = True
        elif keyword == "DIRECTION":
            direction = words[at]
            at += 1
            if direction not in DIRECTIONS:
                raise ReadError(f"{where}: direction {direction} not read")
        elif keyword == "USE":
            use = words[at]
            at += 1
            if use not in USES:
                raise ReadError(f"{where}: use {use} not read")
        elif keyword == "PORT":
            if ports[-1] != [[], []]:
                ports.append([[], []])
        elif keyword == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            corners, at = points_after(words, at, where, 2)
            x1, y1, x2, y2 = (int(v) for v in corners)
            ports[-1][0].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in PLACEMENT:
            point, at = points_after(words, at, where, 1)
            if words[at] not in ORIENT:
                raise ReadError(f"{where}: orientation {words[at]} not read")
            ports[-1][1].append((keyword, *point, words[at]))
            at += 1
        else:
            raise ReadError(f"{where}: pin keyword {keyword} not read")
    pin = ("pin", name, direction, use, net, "special" if special else "-")
    shapes = []
    places = []
    boxes = []
    for index, (port_shapes, port_places) in enumerate(ports):
        if len(port_places) > 1:
            raise ReadError(f"{where}: port {index} placed twice")
        for shape in port_shapes:
            shapes.append(("shape", name, str(index), shape[0], *(str(v) for v in shape[1:])))
        for status, x, y, orient in port_places:
            places.append(("place", name, str(index), status, x, y, orient))
            for _, *box in port_shapes:
                corners = [ORIENT[orient](box[0], box[1]), ORIENT[orient](box[2], box[3])]
                xs = [int(x) + c[0] for c in corners]
                ys = [int(y) + c[1] for c in corners]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return pin, shapes, places, (None if special or use in SUPPLY_USES else boxes)


def block_records(where, words):
    inst, cell = words[1], words[2]
    records = []
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise ReadError(f"{where}: '+' expected at {words[at]}")
        keyword = words[at + 1]
        at += 2
        if keyword in PLACEMENT:
            point, at = points_after(words, at, where, 1)
            records.append(("block", inst, cell, keyword, *point, words[at]))
            at += 1
        elif keyword == "UNPLACED":
            records.append(("block", inst, cell, keyword))
        else:
            values = []
            while at < len(words) and words[at] != "+":
                values.append(words[at])
                at += 1
            records.append(("block_" + keyword.lower(), inst, *values))
    if not any(record[0] == "block" for record in records):
        raise ReadError(f"{where}: no placement")
    return records


def group(records):
    """Map each record's key to its values; a pin's shapes and places, and an edge's order, are lists."""
    grouped = collections.defaultdict(list)
    for record in records:
        kind = record[0]
        if kind in ("pin", "shape", "place", "block") or kind.startswith("block_"):
            grouped[(kind, record[1])].append(record[2:])
        elif kind == "order":
            grouped[(kind, record[1])].append((int(record[2]), record[3]))
        else:
            grouped[(kind,)].append(record[1:])
    return {key: [name for _, name in sorted(value)] if key[0] == "order" else sorted(value)
            for key, value in grouped.items()}


def compare(reference, current):
    differences = []
    ours, theirs = group(reference), group(current)
    for key in sorted(set(ours) | set(theirs)):
        label = " ".join(key)
        if key not in theirs:
            differences.append(f"{label}: in the reference only ({'; '.join(map(str, ours[key]))[:160]})")
        elif key not in ours:
            differences.append(f"{label}: not in the reference ({'; '.join(map(str, theirs[key]))[:160]})")
        elif ours[key] != theirs[key]:
            if key[0] == "order":
                first = next((i for i, (a, b) in enumerate(zip(ours[key], theirs[key])) if a != b),
                             min(len(ours[key]), len(theirs[key])))
                differences.append(f"{label}: {len(ours[key])} pins in the reference, {len(theirs[key])} now, "
                                   f"first apart at place {first}: {ours[key][first:first + 3]} in the reference, "
                                   f"{theirs[key][first:first + 3]} now")
            else:
                gone = [v for v in ours[key] if v not in theirs[key]]
                new = [v for v in theirs[key] if v not in ours[key]]
                differences.append(f"{label}: reference {' | '.join(' '.join(v) for v in gone)[:200]}; "
                                   f"now {' | '.join(' '.join(v) for v in new)[:200]}")
    return differences


def drop_added(records, added):
    """Take the pins added since the reference out of the records, and close up their edges' order."""
    kept = [r for r in records if not (r[0] in ("pin", "shape", "place") and r[1] in added)
            and not (r[0] == "order" and r[3] in added)]
    index = collections.Counter()
    result = []
    for record in kept:
        if record[0] == "order":
            record = ("order", record[1], str(index[record[1]]), record[3])
            index[record[1]] += 1
        result.append(record)
    return result


def read_reference(path):
    header = []
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            words = line.split()
            if not words or words[0] not in ("macro", "class", "foreign", "origin", "symmetry", "site", "size",
                                             "pin", "shape", "place", "order", "design", "units", "diearea",
                                             "block") and not words[0].startswith("block_"):
                raise ReadError(f"{path}:{number}: line not read: {line.strip()[:80]}")
            records.append(tuple(words))
    if not header or "generated" not in header[0]:
        raise ReadError(f"{path}: no header line telling where the reference was generated from")
    return header, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "def"), help="a partition's LEF or a top's DEF")
    parser.add_argument("layout", help="the LEF or DEF to read")
    parser.add_argument("--reference", required=True, help="the reference to compare with, or to write")
    parser.add_argument("--block", action="append", default=[], help="cell of the partition instances in a DEF")
    parser.add_argument("--write-reference", action="store_true", help="write the reference from the layout")
    parser.add_argument("--release", help="release that the layout belongs to, for the reference's header")
    parser.add_argument("--commit", help="commit of that release, for the reference's header")
    parser.add_argument("--added", action="append", default=[],
                        help="a pin added since the reference, which must be new and is left out of the comparison")
    args = parser.parse_args()
    if args.kind == "def" and not args.block:
        parser.error("a DEF needs --block")

    # Read the layout
    print(f"abstract: reading {args.layout}", flush=True)
    try:
        records = lef_records(args.layout) if args.kind == "lef" else def_records(args.layout, set(args.block))
    except (OSError, ReadError, IndexError, decimal.InvalidOperation) as error:
        print(f"abstract: FAIL cannot read {args.layout}: {error or 'it ends early'}")
        sys.exit(1)
    pins = sum(1 for record in records if record[0] == "pin")
    shapes = sum(1 for record in records if record[0] == "shape")

    # Write the reference
    if args.write_reference:
        if not (args.release and args.commit):
            parser.error("--write-reference needs --release and --commit")
        with open(args.reference, "w") as handle:
            handle.write(f"# {records[0][1]} abstract of release {args.release} (tag v{args.release}, commit "
                         f"{args.commit}), generated from its {args.kind.upper()} by flow/check/abstract_compare.py "
                         f"--write-reference\n")
            handle.write("# Regenerate it with make abstract-reference; do not edit it.\n")
            for record in records:
                handle.write(" ".join(record) + "\n")
        print(f"abstract: wrote {args.reference}, {pins} pins and {shapes} shapes")
        return

    # Compare with the reference
    try:
        header, reference = read_reference(args.reference)
    except (OSError, ReadError) as error:
        print(f"abstract: FAIL cannot read the reference: {error}")
        sys.exit(1)
    present = {record[1] for record in records if record[0] == "pin"}
    known = {record[1] for record in reference if record[0] == "pin"}
    differences = [f"pin {name}: named as added but not in the layout" for name in args.added if name not in present]
    differences += [f"pin {name}: named as added but already in the reference" for name in args.added if name in known]
    for name in args.added:
        if name in present and name not in known:
            print(f"abstract: pin {name} is new since the reference and is left out of the comparison")
    differences += compare(reference, drop_added(records, set(args.added)))
    for line in differences:
        print(f"abstract: differs: {line}")
    source = header[0].split(", generated")[0]
    edges = collections.Counter(record[1] for record in records if record[0] == "order")
    counts = ", ".join(f"{edge} {edges[edge]}" for edge in (*EDGES, "inside") if edges[edge])
    if differences:
        print(f"abstract: FAIL {args.layout} differs from the {source} in {len(differences)} items")
        sys.exit(1)
    print(f"abstract: PASS {args.layout} equals the {source}: {pins} pins, {shapes} shapes, "
          f"signal pins by edge {counts}")


if __name__ == "__main__":
    main()
