#!/usr/bin/env python3
"""Worst-path excerpts of timing reports"""

import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    # Split a path report at each startpoint, keeping the lines of one path together
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        if line.startswith("Startpoint:") or block:
            block.append(line)
    if block:
        yield block


def slack_of(block):
    for line in block:
        match = SLACK.match(line)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", action="append", required=True, help="one for each report")
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.title) != len(args.report):
        sys.exit("worst_paths: give one --title for each --report")

    # Take the path of least slack from each report
    sections = []
    for title, report in zip(args.title, args.report):
        try:
            text = open(report).read()
        except OSError as error:
            sys.exit(f"worst_paths: FAIL {report} does not read: {error}")
        blocks = list(paths(text))
        timed = [(slack_of(block), block) for block in blocks]
        if not blocks or any(slack is None for slack, _ in timed):
            sys.exit(f"worst_paths: FAIL {report} has a path without a slack line, or no path")
        slack, block = min(timed, key=lambda item: item[0])
        while block and not block[-1].strip():
            block.pop()
        print(f"worst_paths: {title}: {len(blocks)} paths, worst slack {slack} ({report})")
        sections.append((title, report, len(blocks), block))

    # Write them as one file, each under its title
    with open(args.out, "w") as handle:
        handle.write("Written by flow/handoff/worst_paths.py: the path of least slack from each report.\n")
        for title, report, count, block in sections:
            handle.write(f"\n== {title} ({report}, worst of {count} paths)\n\n")
            handle.write("\n".join(block) + "\n")


if __name__ == "__main__":
    main()
