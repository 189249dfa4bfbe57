#!/usr/bin/env python3
"""Hand-off timing views against their netlists"""

import argparse
import json
import os
import re
import subprocess
import sys

KINDS = ("setup", "hold", "late clock-to-output", "early clock-to-output")

# SDC commands that the boundary constraints take over unchanged
KEPT = {"create_clock", "set_propagated_clock", "set_input_delay", "set_output_delay", "set_load",
        "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
        "set_timing_derate", "set_clock_uncertainty", "set_driving_cell", "set_input_transition"}


def say(message):
    print(f"readers: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def sdc_commands(path):
    """Return the commands of an SDC file, continuation lines joined."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(" ".join((pending + line).split()))
            pending = ""
    if pending:
        commands.append(" ".join(pending.split()))
    return commands


def write_boundary_sdc(source, target):
    """Write the block's constraints with port delays counted from the clock edge at the port."""
    kept = []
    counts = {}
    referenced = 0
    unlatched = 0
    for command in sdc_commands(source):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name not in KEPT:
            stop(f"{source}: command {name} is not one that the check can take over: {command[:100]}")

        # Drop the internal reference pin, which the view lacks; both sides then
        # count the delay from the clock edge at the port
        if "-reference_pin" in command:
            command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
            referenced += 1
        # Drop -ignore_clock_latency, which no Liberty arc can follow, since
        # the view folds the clock latency into every arc
        if "-ignore_clock_latency" in command:
            command = command.replace(" -ignore_clock_latency", "")
            unlatched += 1
        if re.search(r"get_(pins|cells|nets)\b", command):
            stop(f"{source}: command names an object inside the block: {command[:100]}")
        counts[name] = counts.get(name, 0) + 1
        kept.append(command)
    with open(target, "w") as handle:
        handle.write(f"# Boundary constraints written by flow/handoff/view_timing.py from {source}\n")
        handle.write("\n".join(kept) + "\n")
    return counts, referenced, unlatched


def write_wrapper(netlist, design, target):
    """Write a module with the block's ports and the view as its one instance."""
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        stop(f"{netlist} holds no module {design}")
    declarations = []
    for line in text[header.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", line)
        if match:
            declarations.append(match.groups(default=""))
        elif line.strip():
            break
    ports = [name.strip() for name in header.group(1).split(",")]
    if sorted(name for _, _, name in declarations) != sorted(ports):
        stop(f"{netlist}: the port list of {design} and its declarations differ")
    lines = [f"module {design}_boundary ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {design} view (\n{connections});", "endmodule", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return len(declarations)


def read_report(path):
    """Map each port to its direction and its worst late and early checks."""
    ports = {}
    internal = []
    with open(path) as handle:
        sections = handle.read().split("\n== ")
    for section in sections:
        section = section.removeprefix("== ")
        heading, _, body = section.partition("\n")
        words = heading.split()
        if len(words) != 3 or words[1] not in ("input", "output") or words[2] not in ("max", "min"):
            stop(f"{path}: unparsed section heading '{heading[:80]}'")
        name, direction, delay = words
        first, _, body = body.partition("\n")
        times = first.split()
        if times[:1] != ["paths"] or len(times) % 2 != 1:
            stop(f"{path}: unparsed path times '{first[:80]}' of {name} ({delay})")
        body = body.strip()
        if body.startswith("{"):
            try:
                checks = json.loads(body)["checks"]
            except (ValueError, KeyError) as error:
                stop(f"{path}: the report of {name} ({delay}) does not parse: {error}")
        elif body == "No paths found.":
            checks = []
        else:
            stop(f"{path}: the report of {name} ({delay}) is neither paths nor 'No paths found.'")
        if len(checks) * 2 != len(times) - 1:
            stop(f"{path}: the report of {name} ({delay}) has {len(checks)} paths and its times line "
                 f"{(len(times) - 1) // 2}")
        paths = []
        for index, check in enumerate(checks):
            slack, arrival = float(times[1 + 2 * index]) * 1e12, float(times[2 + 2 * index]) * 1e12
            if abs(slack - check["slack"] * 1e12) > max(0.5, 2e-3 * abs(slack)):
                stop(f"{path}: {name} ({delay}) has slack {slack:.2f} ps, and its report {check['slack'] * 1e12:.2f}")
            launch = check.get("source_clock_path")
            paths.append({"slack": slack, "arrival": arrival, "start": check["startpoint"], "end": check["endpoint"],
                          "clocked": "target_clock" in check, "edge": launch[0]["arrival"] * 1e12 if launch else None})
        entry = ports.setdefault(name, {"direction": direction})
        entry[delay] = paths

    # Leave out paths that end inside the block with no check there, such as
    # a path delay that stops at an arc held by case analysis; no view holds them
    for name, entry in ports.items():
        for delay in ("max", "min"):
            kept = [item for item in entry[delay] if item["clocked"] or item["end"] in ports]
            internal += [(name, delay, item["end"]) for item in entry[delay] if item not in kept]
            entry[delay] = min(kept, key=lambda item: item["slack"]) if kept else None

    # Stop at a path from port to port, whose clock-to-output the check does not take
    for name, entry in ports.items():
        for delay in ("max", "min"):
            if entry["direction"] == "output" and entry.get(delay) and entry[delay]["start"] in ports:
                stop(f"{path}: the worst {delay} path to {name} starts at port {entry[delay]['start']}, "
                     "and the check compares no path from port to port")
    return ports, internal


def figures(entry):
    """Return the slacks and clock-to-output of one port, in ps, None where no path is timed."""
    result = {}
    for kind, delay in (("setup", "max"), ("hold", "min")):
        path = entry.get(delay)
        result[kind] = path["slack"] if path else None

    # Take the launch edge from the report, rounded alike on both sides
    if entry["direction"] == "output":
        for kind, delay in (("late clock-to-output", "max"), ("early clock-to-output", "min")):
            path = entry.get(delay)
            result[kind] = path["arrival"] - path["edge"] if path and path["edge"] is not None else None
    return result


def run_session(args, corner, side, work, environment):
    report = os.path.join(work, f"{side}_{corner}.txt")
    log = os.path.join(work, f"{side}_{corner}.log")
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_SIDE=side, HANDOFF_REPORT=report, **environment)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), args.script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    done = [line for line in lines if line.startswith("readers:")]
    if status != 0 or not done:
        for line in lines[-5:]:
            print(line)
        stop(f"the {side} session at {corner} ended with exit {status}; see {log}")
    print(done[-1], flush=True)
    ports, internal = read_report(report)
    for name, delay, end in internal:
        say(f"{side} at {corner}: left out the {delay} path from {name} to {end}, an internal endpoint without a check")
    return ports


def corner_name(pattern, corner):
    return pattern.replace("{corner}", corner.lower())


def run(args):
    os.makedirs(args.work, exist_ok=True)
    sdc = os.path.join(args.work, "boundary.sdc")
    wrapper = os.path.join(args.work, "boundary.v")
    counts, referenced, unlatched = write_boundary_sdc(args.sdc, sdc)
    ports = write_wrapper(args.netlist, args.design, wrapper)
    say(f"{args.design} boundary: {ports} port declarations, constraints "
        + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))
    say(f"{args.design} boundary: {referenced} port delays lose their internal -reference_pin and count "
        "from the clock edge at the port on both sides")
    if unlatched:
        say(f"{args.design} boundary: {unlatched} path delays lose -ignore_clock_latency and count the "
            "clock latency on both sides")
    for name in ("set_timing_derate", "set_clock_uncertainty", "set_driving_cell", "set_input_transition"):
        if name not in counts:
            say(f"{args.design} boundary: no {name}, so neither side has one")
    say(f"{args.design} tolerance: {args.tolerance:g} ps on every slack and clock-to-output")

    # Time both sides at each corner, each in a session of its own
    results = {}
    for corner in args.corners:
        netlist = run_session(args, corner, "netlist", args.work, {
            "HANDOFF_LEFS": " ".join(args.cell_lef + [corner_name(lef, corner) for lef in args.macro_lef]),
            "HANDOFF_LIBS": " ".join(os.environ[f"KIT_LIB_{corner}"].split()
                                     + [corner_name(lib, corner) for lib in args.macro_lib]),
            "HANDOFF_NETLIST": args.netlist, "HANDOFF_TOP": args.design,
            "HANDOFF_SPEF": corner_name(args.spef, corner), "HANDOFF_SDC": sdc})
        view = run_session(args, corner, "view", args.work, {
            "HANDOFF_LEFS": args.lef, "HANDOFF_LIBS": corner_name(args.view, corner),
            "HANDOFF_NETLIST": wrapper, "HANDOFF_TOP": f"{args.design}_boundary",
            "HANDOFF_SPEF": "", "HANDOFF_SDC": sdc})
        results[corner] = (netlist, view)
    failures = compare(args, results)
    if failures:
        say(f"{args.design} timing views: FAIL ({failures})")
        sys.exit(1)
    say(f"{args.design} timing views: PASS")


def compare(args, results):
    failures = 0
    rows = []
    clock_to_output = {}
    for corner, (netlist, view) in results.items():
        if sorted(netlist) != sorted(view):
            missing = sorted(set(netlist) - set(view))
            extra = sorted(set(view) - set(netlist))
            say(f"FAIL {args.design} at {corner}: ports differ, missing {missing[:5]}, extra {extra[:5]}")
            failures += 1
            continue

        # Compare each port's figures, and fail where only one side times a path
        worst = {kind: (0.0, "-") for kind in KINDS}
        misses = {kind: [] for kind in KINDS}
        timed = {kind: 0 for kind in KINDS}
        for port in sorted(netlist):
            ours = figures(netlist[port])
            theirs = figures(view[port])
            for kind, value in ours.items():
                other = theirs[kind]
                rows.append((corner, port, kind, value, other))
                if kind.endswith("clock-to-output"):
                    clock_to_output.setdefault((port, kind), {})[corner] = (value, other)
                if value is None and other is None:
                    continue
                if value is None or other is None:
                    say(f"FAIL {args.design} at {corner}: {port} {kind} is timed only in the "
                        + ("view" if value is None else "netlist"))
                    failures += 1
                    continue
                timed[kind] += 1
                difference = other - value
                if abs(difference) > abs(worst[kind][0]) or worst[kind][1] == "-":
                    worst[kind] = (difference, port)
                if abs(difference) > args.tolerance:
                    misses[kind].append((difference, port, value, other))
        for kind in KINDS:
            difference, port = worst[kind]
            verdict = "FAIL" if misses[kind] else "PASS"
            say(f"{args.design} at {corner}: {kind}: {timed[kind]} ports, worst difference {difference:+.2f} ps "
                f"(view minus netlist, {port}): {verdict}")
            for difference, port, value, other in sorted(misses[kind], key=lambda miss: -abs(miss[0]))[:5]:
                say(f"FAIL {args.design} at {corner}: {port} {kind} {other:.2f} ps in the view, "
                    f"{value:.2f} ps in the netlist ({difference:+.2f})")
            if misses[kind]:
                failures += 1
            if timed[kind] == 0 and (kind in ("setup", "hold") or any(
                    entry["direction"] == "output" for entry in netlist.values())):
                say(f"FAIL {args.design} at {corner}: no port has a {kind} path")
                failures += 1
    failures += check_order(args, clock_to_output)
    write_table(args, rows)
    return failures


def check_order(args, clock_to_output):
    """Fail unless every clock-to-output rises from FF over TT to SS, netlist first."""
    order = [corner for corner in ("FF", "TT", "SS") if corner in args.corners]
    if len(order) < 2:
        say(f"FAIL {args.design}: the corner order needs two of FF, TT and SS, and got {' '.join(args.corners)}")
        return 1
    failures = 0
    for index, side in enumerate(("netlist", "view")):
        misses = []
        checked = 0
        for (port, kind), corners in sorted(clock_to_output.items()):
            values = [corners.get(corner, (None, None))[index] for corner in order]
            if all(value is None for value in values):
                continue
            checked += 1
            if any(value is None for value in values) or any(a >= b for a, b in zip(values, values[1:])):
                misses.append((port, kind, values))
        text = " < ".join(order)
        say(f"{args.design} {side}: {checked} clock-to-output figures ordered {text}: "
            f"{len(misses)} out of order{': FAIL' if misses or not checked else ': PASS'}")
        for port, kind, values in misses[:5]:
            shown = ", ".join(f"{corner} {'none' if value is None else f'{value:.2f}'}"
                              for corner, value in zip(order, values))
            say(f"FAIL {args.design} {side}: {port} {kind} {shown}")
        if misses or not checked:
            failures += 1
    return failures


def write_table(args, rows):
    path = os.path.join(args.work, "ports.tsv")
    with open(path, "w") as handle:
        handle.write("corner\tport\tkind\tnetlist_ps\tview_ps\n")
        for corner, port, kind, value, other in rows:
            shown = ["-" if number is None else f"{number:.2f}" for number in (value, other)]
            handle.write(f"{corner}\t{port}\t{kind}\t{shown[0]}\t{shown[1]}\n")
    say(f"{args.design}: every port's figures in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True, help="SPEF path, {corner} for the corner")
    parser.add_argument("--view", required=True, help="Liberty view path, {corner} for the corner")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--macro-lib", nargs="*", default=[], help="{corner} for the corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "read_timing.tcl"))
    run(parser.parse_args())


if __name__ == "__main__":
    main()
