#!/usr/bin/env python3
"""Copies a Liberty model with every value of one pin's timing group of one type moved by a number of ps."""

import argparse
import re
import sys


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("model")
    arguments.add_argument("copy")
    arguments.add_argument("--pin", required=True)
    arguments.add_argument("--type", required=True, help="timing_type of the group, such as setup_rising")
    arguments.add_argument("--ps", type=float, required=True)
    args = arguments.parse_args()
    text = open(args.model).read()

    pins = [match.end() - 1 for match in re.finditer(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)]
    if len(pins) != 1:
        sys.exit(f"shift arc: {len(pins)} pins named {args.pin}")
    pin_end = closing_brace(text, pins[0])
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pins[0]:pin_end]):
        start = pins[0] + match.end() - 1
        end = closing_brace(text, start)
        if re.search(r"\btiming_type\s*:\s*" + re.escape(args.type) + r"\s*;", text[start:end]):
            groups.append((start, end))
    if len(groups) != 1:
        sys.exit(f"shift arc: {len(groups)} {args.type} groups on {args.pin}")

    # every number inside the values of the group's tables
    start, end = groups[0]
    moved = [0]

    def shift(match):
        moved[0] += 1
        return f"{float(match.group(0)) + args.ps:g}"

    def shift_values(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shift, match.group(0))

    group = re.sub(r"\bvalues\s*\((?:[^()]*)\)", shift_values, text[start:end])
    with open(args.copy, "w") as handle:
        handle.write(text[:start] + group + text[end:])
    print(f"shift arc: {args.type} of {args.pin} moved by {args.ps:g} ps in {moved[0]} values, written to {args.copy}")


if __name__ == "__main__":
    main()
