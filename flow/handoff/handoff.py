#!/usr/bin/env python3
"""Hand-off folder and manifest"""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap


def parse_entries(entries):
    """Split DEST=SOURCE entries, keeping their order."""
    pairs = []
    for entry in entries:
        if "=" not in entry:
            sys.exit(f"handoff: entry {entry} is not DEST=SOURCE")
        destination, source = entry.split("=", 1)
        pairs.append((destination, source))
    return pairs


def check_sources(pairs):
    """Fail on any source that is missing or empty, naming each."""
    bad = []
    for destination, source in pairs:
        if not os.path.isfile(source):
            bad.append(f"{source} is missing (for {destination})")
        elif os.path.getsize(source) == 0:
            bad.append(f"{source} is empty (for {destination})")
    for line in bad:
        print(f"handoff: FAIL {line}")
    if bad:
        sys.exit(f"handoff: {len(bad)} of {len(pairs)} files missing or empty; nothing copied")


def copy(args):
    pairs = parse_entries(args.entries)
    check_sources(pairs)

    # Copy what changed, keeping the dates
    copied = 0
    for destination, source in pairs:
        target = os.path.join(args.out, destination)
        if os.path.isfile(target):
            if os.path.getsize(target) == os.path.getsize(source) and os.path.getmtime(target) == os.path.getmtime(source):
                continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        copied += 1
    print(f"handoff: {copied} of {len(pairs)} files copied to {args.out}, the rest unchanged")

    # Remove files that the list no longer names
    wanted = {os.path.normpath(destination) for destination, _ in pairs} | {os.path.normpath(name) for name in args.keep}
    for folder, _, files in os.walk(args.out):
        for name in files:
            relative = os.path.normpath(os.path.relpath(os.path.join(folder, name), args.out))
            if relative not in wanted and not any(relative.startswith(keep.rstrip("/") + "/") for keep in args.keep):
                os.remove(os.path.join(folder, name))
                print(f"handoff: removed {relative}, which the list no longer names")


def file_digest(path, kind):
    digest = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def macro_derate(files):
    """Return the base and macro cell derates of the constraints, in percent."""
    base = {}
    macro = {}
    for path in files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay(.*)", line)
                if not match:
                    continue
                percent = round(abs(float(match.group(2)) - 1.0) * 100, 3)
                cells = re.findall(r"\*/(\w+)", match.group(3))
                for cell in cells or ["*"]:
                    (macro if cells else base).setdefault(cell, {})[match.group(1)] = percent
    if "*" not in base or not macro:
        sys.exit(f"handoff: no cell derate found in {' '.join(files)}")
    return base["*"], macro


def derate_text(derate):
    if derate.get("early") == derate.get("late"):
        return f"{derate['late']:g}%"
    return f"{derate.get('early', 0):g}% early and {derate.get('late', 0):g}% late"


def macro_conditions(files):
    """Return the operating conditions that each macro Liberty view is characterized at."""
    conditions = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*([0-9.]+)", text, re.M)
        default = re.search(r"^\s*default_operating_conditions\s*:\s*(\S+?)\s*;", text, re.M)
        if not (name and voltage and temperature and default):
            sys.exit(f"handoff: {path} gives no library name, nominal conditions or default operating conditions")
        conditions[name.group(1)] = (default.group(1), float(voltage.group(1)), float(temperature.group(1)))
    return conditions


def macro_power(spec):
    """Return the macro power total of the specification's Power section."""
    with open(spec) as handle:
        text = handle.read()
    section = re.search(r"^Power\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        sys.exit(f"handoff: {spec} has no Power section")
    total = re.search(r"^\s*\* - total\n\s*-\s*\n\s*- (\d+)\n\s*- (.+)$", section.group(1), re.M)
    if not total:
        sys.exit(f"handoff: the Power section of {spec} has no total row of macro power")
    return int(total.group(1)), total.group(2).strip()


def signoff_records(folder):
    """Map each input of the sign-off reports to its checksum and the report's verdict."""
    records = {}
    if not os.path.isdir(folder):
        return records
    for level in sorted(os.listdir(folder)):
        path = os.path.join(folder, level, "report.json")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            report = json.load(handle)
        for name, checksum in report.get("inputs", {}).items():
            records.setdefault(name, []).append((level, checksum, report.get("verdict", "no verdict")))
    return records


def listed_misses(pending):
    """Return the reader keys that stand in the pending list, with their reasons."""
    listed = {}
    with open(pending) as handle:
        for line in handle:
            key, _, reason = line.strip().partition(" ")
            if key.startswith("handoff_"):
                listed[key.removeprefix("handoff_")] = reason.strip()
    return listed


def reader_results(folder, listed):
    """Return each reader log with its last line, which must end in PASS unless the reader is listed."""
    results = []
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name)) as handle:
            lines = [line.strip() for line in handle if line.startswith("readers:")]
        last = lines[-1] if lines else "no verdict"
        if not last.endswith("PASS"):
            reader = name.removesuffix(".log")
            if reader not in listed:
                sys.exit(f"handoff: reader log {name} ends in '{last}'")
            last += f" (listed miss: {listed[reader]})"
        results.append((name, last))
    if not results:
        sys.exit(f"handoff: no reader logs in {folder}")
    return results


def view_timing_results(folder):
    """Return the worst view-against-netlist difference of each level, corner and kind."""
    rows = []
    pattern = re.compile(r"readers: (\S+) at (SS|TT|FF): ([a-z -]+): (\d+) ports, worst difference "
                         r"([-+0-9.]+) ps \(view minus netlist, (\S+)\): (PASS|FAIL)$")
    for name in sorted(os.listdir(folder)):
        if not name.endswith("_timing.log"):
            continue
        with open(os.path.join(folder, name)) as handle:
            rows += [match.groups() for match in map(pattern.match, handle.read().splitlines()) if match]
    return rows


def manifest(args):
    pairs = parse_entries(args.entries)
    generated = parse_entries(args.generated)
    for destination, _ in pairs + generated:
        path = os.path.join(args.out, destination)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff: {path} is missing or empty")

    # Find the checkout's commit and state
    head = git("rev-parse", "--short", "HEAD")
    changes = git("status", "--porcelain")
    state = "with uncommitted changes" if changes else "clean"
    records = signoff_records(args.signoff)
    base, macro = macro_derate(args.derate)
    conditions = macro_conditions(args.macro_lib)
    power_count, power_total = macro_power(args.spec)
    readers = reader_results(os.path.join(args.out, "readers"), listed_misses(args.pending))

    rows = []
    built = head + (" +" if changes else "")
    for destination, source in pairs + generated:
        path = os.path.join(args.out, destination)
        origin = f"``{source}``"
        if (destination, source) in generated:
            commit = built
            origin = f"made by ``{source}``"
        elif source.startswith("build/"):
            commit = built
        else:
            commit = git("log", "-1", "--format=%h", "--", source) or "not committed"
            if git("status", "--porcelain", "--", source):
                commit += " +"
        signed = []
        for level, checksum, verdict in records.get(source, []):
            signed.append(f"{level} {verdict}" if file_digest(source, "sha256") == checksum else f"{level}: other checksum")
        rows.append((destination, os.path.getsize(path), file_digest(path, "md5"), origin, commit, ", ".join(signed) or "-"))

    lines = [
        "Menkent-TXS hand-off manifest",
        "=============================",
        "",
        f"Written by ``make handoff`` at {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        f"from the checkout at commit {head}, {state}.",
        "Built files carry that commit, and files of the repository the last",
        "commit that changed them. A ``+`` marks a commit with uncommitted changes",
        "(of the checkout for built files, of the file itself otherwise). Make",
        "judged every built file current against that checkout's sources.",
        "",
        "What the views rest on",
        "----------------------",
        "",
    ]
    corners = {}
    for name, condition in sorted(conditions.items()):
        corners.setdefault(condition, []).append(name)
    statements = [
        "The SRAM and register file timing views are characterized at one corner only: "
        + "; ".join(", ".join(names) + f" at {default} ({voltage} V, {temperature:g} C)"
                    for (default, voltage, temperature), names in corners.items())
        + ". Every corner uses them, and the constraints derate their cell delays by "
        + " and ".join(sorted({derate_text(value) for value in macro.values()}))
        + f" ({', '.join(sorted(macro))}), against {derate_text(base)} for every other cell.",
        f"The memory power is an estimate: the power analysis adds the specification's fixed figures "
        f"(Power), {power_total} for the {power_count} macros, to the internal power that their abstract "
        "Liberty views give for the workload.",
        "The memories are abstracts without layout, so each GDS holds an empty cell for each of them.",
    ]
    for statement in statements:
        lines += textwrap.wrap(statement, 76, initial_indent="* ", subsequent_indent="  ") + [""]
    lines += ["Layouts", "-------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - layout", "     - md5"]
    for entry in args.layout:
        name, path = entry.split("=", 1)
        lines += [f"   * - {name} (``{path}``)", f"     - ``{file_digest(path, 'md5')}``"]
    lines += ["", "Reader checks", "-------------", ""]
    lines += [f"* ``readers/{name}``: {last.removeprefix('readers: ')}" for name, last in readers]
    timing = view_timing_results(os.path.join(args.out, "readers"))
    if timing:
        lines += ["", "The timing readers give the worst difference of each view from its netlist,",
                  "view minus netlist, at each corner:", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - level", "     - corner", "     - kind", "     - ports", "     - worst (ps)", "     - port"]
        for level, corner, kind, count, difference, port, _ in timing:
            lines += [f"   * - {level}", f"     - {corner}", f"     - {kind}", f"     - {count}",
                      f"     - {difference}", f"     - ``{port}``"]
    lines += ["", "Files", "-----", "",
              "A sign-off entry names each sign-off report under ``build/signoff`` that lists",
              "the file's source among its inputs, with its verdict when the checksums match.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - bytes", "     - md5", "     - from", "     - commit", "     - sign-off"]
    for destination, size, md5, origin, commit, signed in rows:
        lines += [f"   * - ``{destination}``", f"     - {size}", f"     - ``{md5}``", f"     - {origin}",
                  f"     - {commit}", f"     - {signed}"]
    with open(os.path.join(args.out, "MANIFEST.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: MANIFEST.rst names {len(rows)} files, checkout {head} {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copy_parser = commands.add_parser("copy")
    copy_parser.add_argument("--out", required=True)
    copy_parser.add_argument("--keep", nargs="*", default=[])
    copy_parser.add_argument("--files", dest="entries", nargs="+", required=True)
    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--out", required=True)
    manifest_parser.add_argument("--generated", nargs="*", default=[])
    manifest_parser.add_argument("--layout", nargs="*", default=[])
    manifest_parser.add_argument("--signoff", required=True)
    manifest_parser.add_argument("--derate", nargs="+", required=True)
    manifest_parser.add_argument("--macro-lib", nargs="+", required=True)
    manifest_parser.add_argument("--spec", required=True)
    manifest_parser.add_argument("--pending", default="signoff/pending")
    manifest_parser.add_argument("--files", dest="entries", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "copy":
        copy(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
