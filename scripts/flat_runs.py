"""Timing sessions on the flat block, one for each mode and corner, for the clock and slack checks."""

import argparse
import os
import shlex
import subprocess


class RunError(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="coronado_lra")
    parser.add_argument("--partition", default="lra_channel", help="partition master, or none for a level alone")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="the top's parasitics, or none to time its wires as ideal")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc", help="pattern of the constraints of a mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--work", help="folder for logs and reports")
    parser.add_argument("--out", help="summary file")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")


def final_paths(args):
    """The final layout's files where no path was given."""
    top = os.path.join(args.build, args.top, "final")
    partition = os.path.join(args.build, args.partition, "final")
    return {
        "TOP_NETLIST": args.top_netlist or os.path.join(top, "final.v"),
        "TOP_SPEF": args.top_spef or os.path.join(top, "final.spef"),
        "PARTITION_NETLIST": args.partition_netlist or os.path.join(partition, "final.v"),
        "PARTITION_SPEF": args.partition_spef or os.path.join(partition, "final.spef"),
    }


def missing_inputs(args, paths):
    names = ["TOP_NETLIST"] + ([] if paths["TOP_SPEF"] == "none" else ["TOP_SPEF"])
    if args.partition != "none":
        names += ["PARTITION_NETLIST", "PARTITION_SPEF"]
    return [paths[name] for name in names if not os.path.exists(paths[name])]


def run_session(args, script, mode, corner, paths, work, name):
    """Runs the script at one mode and corner and returns the lines of its report."""
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, f"{name}_{mode}_{corner}.rpt")
    log = os.path.join(work, f"{name}_{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, BUILD=args.build, TOP=args.top, PARTITION=args.partition, MODE=mode, CORNER=corner,
               SDC=args.sdc.format(top=args.top, mode=mode), REPORT=report, **paths)
    command = shlex.split(args.runner) + [script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RunError(f"{mode} {corner}: no result after {args.timeout} s, see {log}")
    errors = [line.strip() for line in open(log) if line.startswith("ERROR") or line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(report):
        reason = errors[0] if errors else f"exit {status}" if status else "no report"
        raise RunError(f"{mode} {corner}: {reason}, see {log}")
    with open(report) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise RunError(f"{mode} {corner}: {report} ends early")
    return lines[:-1]


def header(lines, kind):
    words = lines[0] if lines else []
    if len(words) < 2 or words[0] != kind or len(words) % 2 != 1:
        raise RunError(f"the report opens with {' '.join(words)!r}, not a {kind} header")
    return dict(zip(words[1::2], words[2::2]))


def write_summary(path, text):
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)


def table(rows, columns):
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [columns] + rows]
    return "\n".join(lines) + "\n"


def parser(description):
    result = argparse.ArgumentParser(description=description)
    add_arguments(result)
    return result
