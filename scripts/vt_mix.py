#!/usr/bin/env python3
"""Counts the threshold flavors of the cells in each level's layout and flat, failing where SLVT is over its share."""

import argparse
import os
import re
import sys

# the specification's Vt mix target
SLVT_LIMIT = 0.35
FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
# cells without logic, which the share leaves out
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class DefError(Exception):
    pass


def read_components(path):
    """Masters of the DEF's components, checked against the count in the section's header."""
    masters = {}
    declared = None
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: unreadable COMPONENTS header")
                declared = int(words[1])
                section = True
            elif section and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = False
            elif section and words[0] == "-":
                if len(words) < 3:
                    raise DefError(f"{path}:{number}: unreadable component {line.strip()!r}")
                masters[words[1]] = words[2]
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if section:
        raise DefError(f"{path}: the COMPONENTS section does not end")
    if len(masters) != declared:
        raise DefError(f"{path}: {len(masters)} components read, the header declares {declared}")
    return masters


def flavor_of(master):
    for suffix, flavor in FLAVORS.items():
        if master.endswith(suffix):
            return flavor
    return None


def count(masters, blocks):
    """Cells by flavor, and the masters of blocks placed in the level."""
    flavors = {}
    placed_blocks = {}
    for master in masters.values():
        if PHYSICAL.match(master):
            continue
        flavor = flavor_of(master)
        if flavor is None:
            placed_blocks[master] = placed_blocks.get(master, 0) + 1
            if master not in blocks:
                raise DefError(f"{master} has no threshold flavor in its name and is no known macro")
            continue
        flavors[flavor] = flavors.get(flavor, 0) + 1
    return flavors, placed_blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="coronado_lra")
    parser.add_argument("--partition", default="lra_channel")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-def")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128"], help="macros without a flavor")
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    defs = {args.partition: args.partition_def or os.path.join(args.build, args.partition, "final", "final.def"),
            args.top: args.top_def or os.path.join(args.build, args.top, "final", "final.def")}
    rows = []
    counts = {}
    copies = 0
    for level, path in defs.items():
        try:
            if not os.path.exists(path):
                raise DefError(f"{path} is missing")
            flavors, blocks = count(read_components(path), set(args.macros) | {args.partition})
        except DefError as error:
            rows.append([level, "-", "-", "-", "FAIL", str(error)])
            continue
        counts[level] = flavors
        if level == args.top:
            copies = blocks.get(args.partition, 0)

    if len(counts) == len(defs):
        if copies == 0:
            rows.append(["flat", "-", "-", "-", "FAIL", f"{args.top} places no {args.partition}"])
        flat = dict(counts[args.top])
        for flavor, number in counts[args.partition].items():
            flat[flavor] = flat.get(flavor, 0) + copies * number
        counts[f"flat ({copies} x {args.partition})"] = flat

    for level, flavors in counts.items():
        total = sum(flavors.values())
        share = flavors.get("SLVT", 0) / total if total else 0.0
        verdict = "pass" if total and share <= SLVT_LIMIT else "FAIL"
        mix = ", ".join(f"{flavor} {number}" for flavor, number in sorted(flavors.items()))
        rows.append([level, str(total), f"{share:.1%}", f"{SLVT_LIMIT:.0%}", verdict, mix])

    columns = ["level", "cells", "slvt", "limit", "result", "flavors"]
    widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
    text = "SLVT share of the cells in each final layout, fill, tap and decap cells left out\n\n"
    text += "\n".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
                      for row in [columns] + rows) + "\n"
    failed = sum(1 for row in rows if row[4] == "FAIL")
    passed = sum(1 for row in rows if row[4] == "pass")
    text += f"\nvt mix: {passed} passed, {failed} failed\n"
    print(text, end="")
    out = args.out or os.path.join(args.build, "checks", "vt_mix.txt")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
