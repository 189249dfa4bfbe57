#!/usr/bin/env python3
"""Bad copies of an abstract: one pin moved, one partition turned, one statement garbled"""

import argparse
import decimal
import re
import sys


def moved_lef_pin(text, pin, dx, dy):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"bad copy: no pin {pin}")

    def shift(match):
        x1, y1, x2, y2 = (decimal.Decimal(v) for v in match.group(2).split())
        return match.group(1) + " ".join(format(v, "f") for v in (x1 + dx, y1 + dy, x2 + dx, y2 + dy)) + " ;"

    body, count = re.subn(r"(RECT\s+)([-\d. ]+?)\s*;", shift, block.group(0))
    if count == 0:
        sys.exit(f"bad copy: pin {pin} has no RECT")
    return text[:block.start()] + body + text[block.end():], count


def moved_def_pin(text, pin, dx, dy):
    start = text.find(f"\n    - {pin} + NET ")
    end = text.find(";", start)
    if start < 0:
        sys.exit(f"bad copy: no pin {pin}")

    def shift(match):
        return f"+ {match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"

    body, count = re.subn(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", shift, text[start:end])
    if count != 1:
        sys.exit(f"bad copy: pin {pin} has {count} placements")
    return text[:start] + body + text[end:], count


def turned_block(text, inst, orient):
    return re.subn(rf"^(    - {re.escape(inst)} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )\S+", rf"\g<1>{orient}",
                   text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=("lef-pin", "def-pin", "def-turn", "garble"))
    parser.add_argument("source")
    parser.add_argument("name", help="the pin, the instance, or the text to garble")
    parser.add_argument("values", nargs="*", help="dx dy of a move, or the new orientation")
    parser.add_argument("--out", required=True, help="the bad copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.change == "lef-pin":
        text, count = moved_lef_pin(text, args.name, *(decimal.Decimal(v) for v in args.values))
    elif args.change == "def-pin":
        text, count = moved_def_pin(text, args.name, *(int(v) for v in args.values))
    elif args.change == "def-turn":
        text, count = turned_block(text, args.name, args.values[0])
    else:
        count = int(args.name in text)
        text = text.replace(args.name, args.name.replace(" ", " ~ ", 1), 1)
    if count == 0:
        sys.exit(f"bad copy: nothing to change for {args.name}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"bad copy: {args.out}, {args.change} {args.name} {' '.join(args.values)}, {count} statements changed")


if __name__ == "__main__":
    main()
