#!/usr/bin/env python3
"""Writes a copy of a Liberty view with one pin's arcs changed, for the hand-off check's bad cases."""

import argparse
import re
import sys


def pin_span(lines, pin):
    """First and last line of the pin's group."""
    header = re.compile(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    for start, line in enumerate(lines):
        if header.match(line):
            depth = 0
            for end in range(start, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    return start, end
    sys.exit(f"handoff_liberty_edit.py: no pin {pin}")


def timing_groups(lines, start, end):
    """First and last line of each timing group inside the pin."""
    groups = []
    index = start + 1
    while index < end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            for last in range(index, end + 1):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            groups.append((index, last))
            index = last
        index += 1
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin")
    parser.add_argument("--shift", nargs=2, metavar=("TIMING_TYPE", "PS"))
    parser.add_argument("--drop", action="store_true", help="remove every arc of the pin")
    args = parser.parse_args()
    lines = open(args.source).read().split("\n")
    start, end = pin_span(lines, args.pin)
    groups = timing_groups(lines, start, end)
    if not groups:
        sys.exit(f"handoff_liberty_edit.py: pin {args.pin} has no arcs")

    if args.drop:
        for first, last in reversed(groups):
            del lines[first:last + 1]
    elif args.shift:
        timing_type, delta = args.shift[0], float(args.shift[1])
        changed = 0
        for first, last in groups:
            if not any(f"timing_type : {timing_type};" in line for line in lines[first:last + 1]):
                continue
            for index in range(first, last + 1):
                match = re.match(r'(\s*values\(")([^"]*)("\);.*)', lines[index])
                if match:
                    values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
                    lines[index] = match.group(1) + values + match.group(3)
                    changed += 1
        if not changed:
            sys.exit(f"handoff_liberty_edit.py: pin {args.pin} has no {timing_type} arc")
    else:
        sys.exit("handoff_liberty_edit.py: give --shift or --drop")

    open(args.target, "w").write("\n".join(lines))
    print(f"handoff_liberty_edit.py: {args.target} written")


if __name__ == "__main__":
    main()
