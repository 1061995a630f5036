#!/usr/bin/env python3
"""Times the block flat across its hierarchy: setup at SS and hold at FF in every mode, failing on negative slack."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_runs import RunError, final_paths, header, missing_inputs, parser, run_session, table, write_summary  # noqa: E402

CHECK_OF_CORNER = {"ss": "setup", "ff": "hold"}


def parse(lines):
    run = header(lines, "flat_timing")
    groups = {}
    for words in lines[1:]:
        line = " ".join(words)
        if words[0] != "group" or "{" not in line or "}" not in line:
            raise RunError(f"unparsed report line {line!r}")
        name = line[line.index("{") + 1:line.index("}")]
        rest = line[line.index("}") + 1:].split()
        try:
            groups[name] = {"wns": float(rest[0]), "tns": float(rest[1]), "violations": int(rest[2]),
                            "from_ports": int(rest[3]), "start": rest[4], "end": rest[5]}
        except (ValueError, IndexError):
            raise RunError(f"unparsed report line {line!r}")
    return run, groups


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--clocks", nargs="+", metavar="MODE=CLOCK,...",
                           help="clocks whose paths each mode must time")
    args = arguments.parse_args()
    work = args.work or os.path.join(args.build, "checks", "flat_timing")
    if args.clocks:
        expected = {entry.split("=")[0]: entry.split("=")[1].split(",") for entry in args.clocks}
    else:
        expected = {"func": ["lane_clk", "core_clk"] + (["cfg_clk"] if args.partition != "none" else []),
                    "shift": ["scan_clk"]}
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    paths = final_paths(args)

    rows = []
    missing = missing_inputs(args, paths)
    if missing:
        rows.append(["inputs", "-", "-", "-", "missing", "-", "-", "FAIL", ", ".join(missing)])
    else:
        for mode in args.modes:
            for corner in args.corners:
                check = CHECK_OF_CORNER.get(corner, "setup")
                print(f"flat timing: {mode} {corner} {check}", flush=True)
                try:
                    run, groups = parse(run_session(args, script, mode, corner, paths, work, "flat_timing"))
                except RunError as error:
                    rows.append(["run", mode, corner, check, "failed", "-", "-", "FAIL", str(error)])
                    continue
                if run["parasitics"] != "all":
                    rows.append(["parasitics", mode, corner, check, "-", "-", "-", "FAIL",
                                 "the top's wires are ideal, so the slack is an estimate"])
                for clock in expected.get(mode, []):
                    if clock not in groups:
                        rows.append([clock, mode, corner, check, "none", "-", "-", "FAIL", "no timed path"])
                for name, group in groups.items():
                    verdict = "pass" if group["wns"] >= 0 else "FAIL"
                    rows.append([name, mode, corner, check, f"{group['wns']:.1f}", f"{group['tns']:.1f}",
                                 f"{group['violations']} ({group['from_ports']} from ports)", verdict,
                                 f"{group['start']} to {group['end']}"])

    failed = sum(1 for row in rows if row[7] == "FAIL")
    passed = sum(1 for row in rows if row[7] == "pass")
    scope = "" if args.partition == "none" else f" with {args.partition} flat under each instance"
    text = f"Flat timing of {args.top}{scope}, worst and total negative slack per path group (ps)\n\n"
    text += table(rows, ["group", "mode", "corner", "check", "wns", "tns", "failing", "result", "worst path"])
    text += f"\nflat timing: {passed} passed, {failed} failed\n"
    print(text, end="")
    write_summary(args.out or os.path.join(args.build, "checks", "flat_timing.txt"), text)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
