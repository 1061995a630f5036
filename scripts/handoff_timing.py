#!/usr/bin/env python3
"""Compares the hand-off's standalone SDC with the committed constraints: slack per path group and constraints."""

import argparse
import re
import sys

TOLERANCE_PS = 1.0


def read_report(path):
    """{(check, group): (slack, endpoint)} of one session, or None if the session left no report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None
    if not lines or not lines[0].startswith("handoff_timing "):
        return None
    slacks = {}
    for line in lines[1:]:
        match = re.fullmatch(r"slack (setup|hold) \{(.*)\} (\S+) (\S+)", line)
        if not match:
            raise SystemExit(f"{path}: unparsed line {line!r}")
        slacks[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
    return slacks


def constraints(path):
    """The timer's constraints without comments and the names that may differ between sessions.

    The reference register of a port budget is chosen per session, and its
    timing effect is what the slack comparison measures.
    """
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("current_design"):
                continue
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r" -library \S+", "", line)
            lines.append(line)
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder of the session reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--standalone", default="standalone", help="name of the standalone sessions' reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            committed_path = f"{args.work}/committed_{mode}_{corner}.txt"
            standalone_path = f"{args.work}/{args.standalone}_{mode}_{corner}.txt"
            committed = read_report(committed_path)
            standalone = read_report(standalone_path)
            if committed is None or standalone is None:
                missing = committed_path if committed is None else standalone_path
                rows.append(f"{'session':8} {mode:6} {corner:3} {'-':6} {'-':10} {'-':>9} {'-':>9} {'-':>7} FAIL no report {missing}")
                failures += 1
                continue
            for key in sorted(set(committed) | set(standalone)):
                check, group = key
                if key not in committed or key not in standalone:
                    side = "standalone" if key not in standalone else "committed"
                    rows.append(f"{'group':8} {mode:6} {corner:3} {check:6} {group:10} {'-':>9} {'-':>9} {'-':>7} FAIL not timed by the {side} constraints")
                    failures += 1
                    continue
                before, after = committed[key][0], standalone[key][0]
                difference = after - before
                verdict = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
                failures += verdict == "FAIL"
                rows.append(f"{'slack':8} {mode:6} {corner:3} {check:6} {group:10} {before:9.3f} {after:9.3f} {difference:+7.3f} {verdict}")

            # Every other constraint must be the same, so that an edit that
            # moves no worst path still shows.
            held = constraints(committed_path + ".sdc")
            read = constraints(standalone_path + ".sdc")
            lost = sorted(set(held) - set(read))
            verdict = "pass"
            if lost or held != read:
                failures += 1
                first = lost[0] if lost else sorted(set(read) - set(held) or ["a repeated line"])[0]
                verdict = f"FAIL {len(lost)} committed lines not in the standalone SDC, first {first}"
            rows.append(f"{'sdc':8} {mode:6} {corner:3} {'-':6} {'lines':10} {len(held):9d} {len(read):9d} {'-':>7} {verdict}")

    with open(args.out, "w") as handle:
        handle.write(f"handoff timing {args.level}: worst slack (ps) from the committed constraints and from the standalone SDC, within {TOLERANCE_PS:g} ps\n")
        handle.write(f"{'item':8} {'mode':6} {'cor':3} {'check':6} {'group':10} {'committed':>9} {'standalone':>9} {'diff':>7} result\n")
        handle.write("\n".join(rows) + "\n")
        handle.write(f"handoff timing {args.level}: {'pass' if failures == 0 else f'{failures} failed'}\n")
    with open(args.out) as handle:
        sys.stdout.write(handle.read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
