#!/usr/bin/env python3
"""Holds the flat block's clock trees to the specification's insertion, skew and crossing targets."""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_runs import RunError, final_paths, header, missing_inputs, parser, run_session, table, write_summary  # noqa: E402

# the specification's clock tree targets (ps)
INSERTION_LIMIT = {"lane_clk": 590.0, "core_clk": 700.0, "cfg_clk": 700.0}
PARTITION_SKEW_LIMIT = 80.0
DOMAIN_SKEW_LIMIT = 100.0
CROSSING_LIMIT = 100.0
FUNCTIONAL_MODE = "func"


def clock_path_slew_limits(patterns):
    """set_max_transition -clock_path values in the constraints, by file."""
    limits = {}
    for path in sorted(set(file for pattern in patterns for file in glob.glob(pattern))):
        with open(path) as handle:
            for line in handle:
                code = line.split("#", 1)[0]
                if "set_max_transition" in code and "-clock_path" in code:
                    numbers = re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", code)
                    if not numbers:
                        raise RunError(f"{path}: can't read the limit of {line.strip()!r}")
                    limits[path] = float(numbers[0])
    return limits


def parse(lines):
    run = header(lines, "clock_targets")
    sinks, crossings, slew = {}, [], None
    for words in lines[1:]:
        try:
            if words[0] == "sinks" and len(words) == 8:
                sinks[(words[1], words[2])] = {"count": int(words[3]), "low": float(words[4]),
                                               "high": float(words[5]), "low_pin": words[6], "high_pin": words[7]}
            elif words[0] == "crossing" and len(words) == 12:
                crossings.append({"from": words[1], "to": words[2], "endpoints": int(words[3]),
                                  "pairs": int(words[4]), "scan_pairs": int(words[5]), "low": float(words[6]),
                                  "high": float(words[7]), "low_pins": words[8:10], "high_pins": words[10:12]})
            elif words[0] == "clock_slew" and len(words) in (3, 4):
                slew = {"count": int(words[1]), "worst": float(words[2]), "pin": words[3] if len(words) == 4 else ""}
            else:
                raise ValueError
        except ValueError:
            raise RunError(f"unparsed report line {' '.join(words)!r}")
    if slew is None:
        raise RunError("the report has no clock slew line")
    return run, sinks, crossings, slew


def evaluate(mode, corner, run, sinks, crossings, slew, clocks, slew_limit):
    rows = []
    alone = int(run["partitions"]) == 0
    functional = mode == FUNCTIONAL_MODE

    def row(target, measured, limit, where=""):
        if limit is None:
            verdict = "info"
        else:
            verdict = "pass" if measured <= limit + 1e-9 else "FAIL"
        rows.append([target, mode, corner, f"{measured:.1f}", "-" if limit is None else f"{limit:.0f}", verdict, where])

    if run["parasitics"] != "all":
        rows.append(["parasitics", mode, corner, "top unannotated", "all levels", "FAIL",
                     "the top's wires are ideal, so every figure is an estimate"])

    present = sorted({clock for clock, group in sinks})
    expected = clocks if functional else []
    for clock in expected:
        if (clock, "block") not in sinks:
            rows.append([f"sinks {clock}", mode, corner, "none", "-", "FAIL", "the clock reaches no register"])

    # insertion and skew of each clock over the whole block
    for clock in present:
        block = sinks[(clock, "block")]
        limited = functional and clock in INSERTION_LIMIT
        where = f"{block['count']} sinks, latest {block['high_pin']}"
        if alone:
            row(f"insertion {clock} from the level's pin", block["high"], None, where)
        else:
            row(f"insertion {clock}", block["high"], INSERTION_LIMIT[clock] if limited else None, where)
        row(f"skew {clock} across the block", block["high"] - block["low"],
            DOMAIN_SKEW_LIMIT if limited else None, f"{block['low_pin']} to {block['high_pin']}")

    # skew within each partition, over all its clocks, whose edges coincide
    groups = sorted({group for clock, group in sinks if group not in ("block", "top")})
    if alone:
        groups = ["block"]
    for group in groups:
        members = [sinks[key] for key in sinks if key[1] == group and key[0] in present]
        low = min(members, key=lambda entry: entry["low"])
        high = max(members, key=lambda entry: entry["high"])
        name = run["top"] if alone else group
        row(f"skew within {name}", high["high"] - low["low"], PARTITION_SKEW_LIMIT if functional else None,
            f"{low['low_pin']} to {high['high_pin']}")

    # launch against capture at every crossing
    for crossing in crossings:
        worst = max(abs(crossing["low"]), abs(crossing["high"]))
        pins = crossing["low_pins"] if abs(crossing["low"]) >= abs(crossing["high"]) else crossing["high_pins"]
        limited = functional and crossing["from"] in INSERTION_LIMIT and crossing["to"] in INSERTION_LIMIT
        row(f"crossing {crossing['from']} to {crossing['to']}", worst, CROSSING_LIMIT if limited else None,
            f"capture less launch {crossing['low']:.1f} to {crossing['high']:.1f} over {crossing['pairs']} pairs "
            f"({crossing['scan_pairs']} into scan inputs), worst {pins[0]} to {pins[1]}")

    row("clock net slew", slew["worst"], slew_limit, f"{slew['count']} pins, worst {slew['pin']}")
    return rows


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--clocks", nargs="+", help="functional clocks that must reach registers")
    args = arguments.parse_args()
    work = args.work or os.path.join(args.build, "checks", "clock_targets")
    clocks = args.clocks or (["lane_clk", "core_clk", "cfg_clk"] if args.partition != "none" else ["lane_clk", "core_clk"])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_targets.tcl")
    paths = final_paths(args)

    lines = [f"Clock targets of {args.top}" + ("" if args.partition == "none" else f" with {args.partition} flat") +
             ", latencies midway between early and late arrival (ps)"]
    rows = []
    missing = missing_inputs(args, paths)
    if missing:
        rows.append(["inputs", "-", "-", "missing", "-", "FAIL", ", ".join(missing)])
    else:
        try:
            slew_limits = clock_path_slew_limits([args.sdc.format(top=args.top, mode=mode) for mode in args.modes])
            slew_limit = min(slew_limits.values()) if slew_limits else None
            if slew_limits:
                lines.append("Clock-path slew limit from " + ", ".join(f"{p} ({v:g} ps)" for p, v in slew_limits.items()))
            else:
                lines.append("The constraints set no set_max_transition -clock_path, so clock net slew is shown "
                             "without a limit.")
            for mode in args.modes:
                for corner in args.corners:
                    print(f"clock targets: {mode} {corner}", flush=True)
                    report = run_session(args, script, mode, corner, paths, work, "clock_targets")
                    rows += evaluate(mode, corner, *parse(report), clocks, slew_limit)
        except RunError as error:
            rows.append(["run", "-", "-", "failed", "-", "FAIL", str(error)])

    failed = sum(1 for row in rows if row[5] == "FAIL")
    passed = sum(1 for row in rows if row[5] == "pass")
    text = "\n".join(lines) + "\n\n" + table(rows, ["target", "mode", "corner", "measured", "limit", "result", "where"])
    text += f"\nclock targets: {passed} passed, {failed} failed\n"
    print(text, end="")
    write_summary(args.out or os.path.join(args.build, "checks", "clock_targets.txt"), text)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
