#!/usr/bin/env python3
# Register port netlist with late flop inputs
# late_flops.py NETLIST OUTPUT
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def flop_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    wires = []
    lates = []

    # send the D pin of each flop and the enable of each clock gate through its own delay
    def rewrite(match):
        indent, cell, instance, body = match.groups()
        pins = dict(PIN.findall(body))
        pin = "D" if "D" in pins else "ENA"
        if "CLK" not in pins or pin not in pins:
            return match.group(0)
        index = len(lates)
        late = f"race_late_{index}"
        name = flop_name(instance) + ("" if pin == "D" else ".ENA")
        wires.append(f"  wire {late};\n")
        lates.append(f"  txs_race_late #(.NAME(\"{name}\")) u_race_late_{index} "
                     f"(.in({pins[pin].strip()}), .out({late}));\n")
        body = re.sub(r"\." + pin + r"\(.*?\)", f".{pin}({late})", body, count=1, flags=re.S)
        return f"{indent}{cell} {instance} ({body});"

    # the new wires go after the declarations, ahead of the first cell
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    declarations = list(re.finditer(r"^\s*(input|output|inout|wire)\b.*?;\n", text, re.S | re.M))
    if header is None or not declarations:
        sys.exit(f"late_flops: no module with declarations in {source}")
    split = max(header.end(), declarations[-1].end())
    head, tail = text[:split], text[split:]
    tail = INSTANCE.sub(rewrite, tail)
    if not lates:
        sys.exit(f"late_flops: no flop or clock gate in {source}")
    end = tail.rindex("endmodule")
    text = head + "".join(wires) + tail[:end] + "".join(lates) + tail[end:]

    # the delays are in picoseconds
    with open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n" + text)
    print(f"late_flops: {len(lates)} late inputs in {target}")


if __name__ == "__main__":
    main()
