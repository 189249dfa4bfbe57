#!/usr/bin/env python3
"""Power estimate of a partition stage by class of cell"""

import argparse
import collections
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import breakdown  # noqa: E402

SUMMARY_KEYS = [
    "activity", "activity_entries", "database", "parasitics", "clock", "clock_tree", "registers", "memories",
    "annotated_register", "annotated_register_missing", "annotated_memory", "annotated_memory_missing",
    "annotated_input", "annotated_port_missing", "annotated_drivers", "constant_outputs", "gone_names",
    "gates", "enable_from_register", "enable_from_propagated", "corrected_gates", "corrected_below",
    "design_power_w",
]
COUNTS = [key for key in SUMMARY_KEYS if key.startswith(("annotated", "constant", "gone", "gates", "enable",
                                                         "corrected"))]


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            key, tab, value = line.rstrip("\n").partition("\t")
            if not tab:
                raise breakdown.ParseError(f"{path}:{number}: no tab in {line.strip()!r}")
            summary[key] = value
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise breakdown.ParseError(f"{path}: no {', '.join(missing)}; the estimate did not finish")
    return summary


def read_gates(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise breakdown.ParseError(f"{path}:{number}: {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    return rows


def class_table(rows, netlist, fixed):
    """Return {class: [cells, internal, switching, leakage, total]} in mW, fixed estimates in the total."""
    macro_cells = {cell for cell, _ in rows.values() if cell.startswith(breakdown.MACRO_PREFIXES)}
    table = breakdown.classify(rows, netlist, macro_cells, set())
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for group, _, cell, values in table.values():
        entry = by_class[group]
        entry[0] += 1
        for k in range(4):
            entry[k + 1] += values[k] * 1e3
        entry[4] += fixed.get(cell, 0.0)
    return by_class


def signoff_classes(run, fixed):
    with open(f"{run}/report.json") as handle:
        reported = json.load(handle)["figures"]["power_mw"]
    rows = breakdown.read_instances(f"{run}/power/instances.tsv")
    netlist = breakdown.read_netlist(f"{run}/layout/final.v")
    by_class = class_table(rows, netlist, fixed)
    total = sum(entry[4] for entry in by_class.values())
    if abs(total - reported) > 1e-3 * reported:
        raise breakdown.ParseError(f"{run}: the table and fixed estimates give {total:.3f} mW, "
                                   f"the sign-off {reported:.3f} mW")
    return {group: entry[4] for group, entry in by_class.items()}, reported


def percent(value, reference):
    return f"{100 * (value - reference) / reference:+6.1f}%" if reference > 1e-3 else f"{'':>7s}"


def report_stage(args):
    print(f"power: reading the estimate after {args.stage}", file=sys.stderr)
    base = os.path.join(args.folder, args.stage)
    try:
        summary = read_summary(f"{base}_summary.tsv")
        gates = read_gates(f"{base}_gates.tsv")
        rows = breakdown.read_instances(f"{base}_instances.tsv")
        netlist = breakdown.read_netlist(f"{base}.v")
        with open(args.limits, "rb") as handle:
            fixed = tomllib.load(handle)["power"]["macro_mw"]
        by_class = class_table(rows, netlist, fixed)
        signoff = None
        if args.signoff:
            print(f"power: reading the sign-off run {args.signoff}", file=sys.stderr)
            signoff = signoff_classes(args.signoff, fixed)
    except (OSError, KeyError, ValueError, breakdown.ParseError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    # Check the instances against the design's own total
    design_mw = float(summary["design_power_w"].split()[3]) * 1e3
    instance_mw = sum(entry[1] + entry[2] + entry[3] for entry in by_class.values())
    if abs(instance_mw - design_mw) > 1e-3 * design_mw:
        fail(f"the instances add up to {instance_mw:.3f} mW, the design to {design_mw:.3f} mW")
    total_mw = sum(entry[4] for entry in by_class.values())
    fixed_mw = total_mw - instance_mw

    count = {key: int(summary[key]) for key in COUNTS}
    register_pins = count["annotated_register"] + count["annotated_register_missing"]
    register_share = 100.0 * count["annotated_register"] / register_pins if register_pins else 0.0

    print(f"stage            {args.stage}")
    print(f"database         {summary['database']}")
    print(f"parasitics       {summary['parasitics']}")
    print(f"activity         {summary['activity']} ({summary['activity_entries']} pins and ports)")
    print(f"clock            {summary['clock']} (toggles per second, duty), tree {summary['clock_tree']}")
    print(f"registers        {summary['registers']}, {count['annotated_register']} of {register_pins} "
          f"D, Q and QN pins annotated ({register_share:.1f} %)")
    print(f"memories         {summary['memories']}, {count['annotated_memory']} pins annotated, "
          f"{count['annotated_memory_missing']} without activity")
    print(f"ports            {count['annotated_input']} inputs annotated, "
          f"{count['annotated_port_missing']} ports without activity")
    print(f"net drivers      {count['annotated_drivers']} annotated from a data pin, memory input or output "
          f"port on their net, {count['constant_outputs']} constant outputs")
    print(f"gone names       {count['gone_names']} register, memory or port names of the workload "
          f"not in the design ({args.stage}_gone.txt)")

    # Summarize the gated clocks
    compared = [(float(row["enable_duty"]), float(row["work_enable_duty"]))
                for row in gates if row["work_enable_duty"] != "-"]
    own = sum(float(row["opensta_per_s"]) for row in gates)
    set_rate = sum(float(row["set_per_s"]) for row in gates)
    print(f"clock gates      {count['gates']}, enable from a register {count['enable_from_register']}, "
          f"propagated {count['enable_from_propagated']}")
    print(f"gated clocks     {count['corrected_gates']} gate outputs and {count['corrected_below']} pins below "
          f"corrected; gate outputs {own:.4g} toggles/s by OpenSTA, {set_rate:.4g} set")
    if compared:
        print(f"enable duty      sum {sum(p for p, _ in compared):.3f} estimated, "
              f"{sum(w for _, w in compared):.3f} in the workload over {len(compared)} gates")
    print(f"total            {total_mw:.3f} mW ({instance_mw:.3f} of instances, {fixed_mw:.3f} fixed memory "
          f"estimates)")
    print()

    so_classes, so_total = signoff if signoff else ({}, 0.0)
    header = f"{'class':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}"
    if signoff:
        header += f" {'sign-off':>8s} {'diff':>7s} {'diff':>7s}"
    print(header)
    for group in breakdown.CLASSES:
        if group not in by_class and group not in so_classes:
            continue
        cells, internal, switching, leakage, total = by_class.get(group, [0, 0, 0.0, 0.0, 0.0])
        line = (f"{group:22s} {cells:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f} "
                f"{100 * total / total_mw:5.1f}%")
        if signoff:
            reference = so_classes.get(group, 0.0)
            line += f" {reference:8.3f} {total - reference:+7.3f} {percent(total, reference)}"
        print(line)
    line = f"{'total':22s} {sum(e[0] for e in by_class.values()):7d} {'':9s} {'':9s} {'':8s} {total_mw:8.3f}"
    if signoff:
        print(line + f" {'':6s} {so_total:8.3f} {total_mw - so_total:+7.3f} {percent(total_mw, so_total)}")
        logic = total_mw - by_class.get("memory", [0, 0, 0, 0, 0.0])[4]
        so_logic = so_total - so_classes.get("memory", 0.0)
        print(f"{'all but memories':22s} {'':7s} {'':9s} {'':9s} {'':8s} {logic:8.3f} {'':6s} {so_logic:8.3f} "
              f"{logic - so_logic:+7.3f} {percent(logic, so_logic)}")
    else:
        print(line)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({
                "stage": args.stage,
                "parasitics": summary["parasitics"],
                "power_mw": total_mw,
                "fixed_mw": fixed_mw,
                "classes": {g: dict(zip(["cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], v))
                            for g, v in by_class.items()},
                "signoff": {"power_mw": so_total, "classes": so_classes} if signoff else None,
                "counts": count,
            }, handle, indent=1)

    if register_share < args.min_register_share:
        fail(f"only {register_share:.1f} % of the register pins have the workload's activity "
             f"(at least {args.min_register_share:g} % needed); is the activity this design's?")
    print("power: PASS")


def report_stages(paths):
    """Print the classes of several stages' estimates beside the sign-off."""
    stages = []
    try:
        for path in paths:
            with open(path) as handle:
                stages.append(json.load(handle))
    except (OSError, ValueError) as error:
        fail(str(error))
    reference = stages[0]["signoff"]
    if reference is None or any(stage["signoff"] != reference for stage in stages):
        fail("every estimate must be compared with one and the same sign-off run")
    print(f"{'class':22s} " + " ".join(f"{stage['stage']:>16s}" for stage in stages) + f" {'sign-off':>8s}")
    groups = [g for g in breakdown.CLASSES if g in reference["classes"]
              or any(g in stage["classes"] for stage in stages)]
    rows = [(g, [s["classes"].get(g, {}).get("total_mw", 0.0) for s in stages], reference["classes"].get(g, 0.0))
            for g in groups]
    rows.append(("total", [s["power_mw"] for s in stages], reference["power_mw"]))
    memory = [s["classes"].get("memory", {}).get("total_mw", 0.0) for s in stages]
    rows.append(("all but memories", [s["power_mw"] - m for s, m in zip(stages, memory)],
                 reference["power_mw"] - reference["classes"].get("memory", 0.0)))
    for group, values, signoff in rows:
        print(f"{group:22s} " + " ".join(f"{v:8.3f} {percent(v, signoff)}" for v in values) + f" {signoff:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", help="the stage whose estimate is reported")
    parser.add_argument("--folder", help="folder of the estimate's tables")
    parser.add_argument("--limits", help="the partition's limits file, for the memories' fixed estimates")
    parser.add_argument("--min-register-share", type=float, default=90.0,
                        help="per cent of register pins that must have the workload's activity")
    parser.add_argument("--signoff", help="a sign-off run of the partition to compare with")
    parser.add_argument("--json", help="write the classes here")
    parser.add_argument("--stages", nargs="+", metavar="JSON",
                        help="print the classes of these estimates side by side instead")
    args = parser.parse_args()
    if args.stages:
        report_stages(args.stages)
    elif args.stage and args.folder and args.limits:
        report_stage(args)
    else:
        parser.error("give --stage, --folder and --limits, or --stages")


if __name__ == "__main__":
    main()
