#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a level's netlist in the simulator and checks each chain's length and bits."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

STAGES = ["final", "route", "grt", "cts", "place"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
# cycles beyond the longest chain whose bits must all come out right
WINDOW = 256


class ShiftError(Exception):
    pass


def latest_netlist(build, level):
    for stage in STAGES:
        path = os.path.join(build, level, stage, f"{stage}.v")
        if os.path.exists(path):
            return path, stage
    raise ShiftError(f"{level} has no netlist under {os.path.join(build, level)} ({', '.join(STAGES)})")


def read_chains(path):
    if not os.path.exists(path):
        raise ShiftError(f"{path} is missing")
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    lengths = {chain["index"]: len(chain["flops"]) for chain in chains}
    if any(chain["length"] != len(chain["flops"]) for chain in chains):
        raise ShiftError(f"{path}: a chain's length differs from its flop list")
    if sorted(lengths) != list(range(len(lengths))):
        raise ShiftError(f"{path}: chain indices {sorted(lengths)} are not 0 to {len(lengths) - 1}")
    return chains, [lengths[index] for index in range(len(lengths))]


def scan_width(netlist, module):
    """Width of the module's scan_in port in a netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        raise ShiftError(f"{netlist} has no module {module}")
    match = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", re.M).search(text, start.end())
    if not match:
        raise ShiftError(f"{netlist}: {module} has no scan_in bus")
    return int(match.group(1)) + 1, text


def verilog_name(name):
    """An odb instance name as an escaped Verilog identifier."""
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain) else "\\" + plain


def cut_chain(text, chains, case):
    """Ties the scan input of one flop low, which cuts its chain there."""
    chain = next((entry for entry in chains if entry["index"] == case["chain"]), None)
    if chain is None or not 0 < case["position"] < len(chain["flops"]):
        raise ShiftError(f"the cut names chain {case['chain']} position {case['position']}, which does not exist")
    name = verilog_name(chain["flops"][case["position"]])
    start = text.find(f" {name} ")
    if start < 0:
        raise ShiftError(f"flop {name} is not in the netlist")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise ShiftError(f"flop {name} has {count} scan inputs")
    return text[:start] + instance + text[end:], f"chain {case['chain']} cut at {name}"


def stubs(netlists, models):
    """Empty modules for fill and tap cells, which have no model."""
    defined = set()
    for path in models + netlists:
        with open(path) as handle:
            defined.update(MODULE.findall(handle.read()))
    used = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    used.add(match.group(1))
    missing = sorted(used - defined)
    unknown = [name for name in missing if not PHYSICAL.match(name)]
    if unknown:
        raise ShiftError(f"no model for {len(unknown)} cells, such as {', '.join(unknown[:3])}")
    return "".join(f"module {name} ();\nendmodule\n" for name in missing)


def expected_lengths(args, level):
    """Length of the chain behind each scan port of the level."""
    if level == args.partition:
        return read_chains(args.chains or os.path.join(args.build, level, "global_place", "scan_chains.json"))
    top_chains, top_lengths = read_chains(os.path.join(args.build, level, "global_place", "scan_chains.json"))
    partition_chains, partition_lengths = read_chains(
        os.path.join(args.build, args.partition, "global_place", "scan_chains.json"))
    return top_chains, top_lengths, partition_lengths


def judge(log, lengths, cycles):
    """Per chain: the measured length and polarity, and how many bits came out wrong."""
    inputs, outputs = [], []
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "SCAN":
                continue
            if words[1] == "START":
                continue
            if words[1] == "DONE":
                done = True
                continue
            if len(words) != 4 or not words[1].isdigit() or int(words[1]) != len(inputs):
                raise ShiftError(f"unparsed bench line {line.strip()!r}")
            inputs.append(words[2][::-1])
            outputs.append(words[3][::-1])
    if not done or len(inputs) != cycles:
        raise ShiftError(f"the bench stopped after {len(inputs)} of {cycles} cycles, see {log}")
    results = []
    for chain, length in enumerate(lengths):
        bits_in = [row[chain] for row in inputs]
        bits_out = [row[chain] for row in outputs]
        # A flop of N takes the scan input and shows its complement, so
        # after posedge c the chain's end holds in[c - N + 1] inverted N times.
        polarity = length % 2
        delay = length - 1
        wrong = sum(1 for cycle in range(delay, cycles)
                    if bits_out[cycle] != str(int(bits_in[cycle - delay]) ^ polarity))
        unknown = sum(1 for cycle in range(delay, cycles) if bits_out[cycle] not in "01")
        measured = None
        for shift in range(0, cycles - WINDOW):
            for invert in (0, 1):
                if all(bits_out[cycle] == str(int(bits_in[cycle - shift]) ^ invert) for cycle in range(shift, cycles)):
                    measured = (shift + 1, invert)
                    break
            if measured:
                break
        results.append({"chain": chain, "length": length, "wrong": wrong, "unknown": unknown, "measured": measured})
    return results


def run_level(args, level, summary):
    netlist, stage = (args.netlist, "given") if args.netlist else latest_netlist(args.build, level)
    netlists = [netlist]
    models = list(args.models)
    for path in models + [netlist]:
        if not os.path.exists(path):
            raise ShiftError(f"{path} is missing")
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    width, text = scan_width(netlist, level)
    extra_files = []

    if level == args.partition:
        chains, lengths = expected_lengths(args, level)
        note = ""
        if args.cut:
            with open(args.cut) as handle:
                case = json.load(handle)
            text, note = cut_chain(text, chains, case)
            netlist = os.path.join(work, f"{level}_cut.v")
            with open(netlist, "w") as handle:
                handle.write(text)
            netlists = [netlist]
    else:
        top_chains, top_lengths, partition_lengths = expected_lengths(args, level)
        copies = len(re.findall(rf"^\s*{args.partition}\s+\S+\s*\(", text, re.M))
        lengths = top_lengths + partition_lengths * copies
        partition_netlist, partition_stage = latest_netlist(args.build, args.partition)
        netlists.append(partition_netlist)
        stage += f", {args.partition} {partition_stage}"
        extra_files = args.top_files
        note = f"{copies} copies of {args.partition} at ports {len(top_lengths)} and up"
    if width != len(lengths):
        raise ShiftError(f"{netlist}: scan_in has {width} bits, the chain lists hold {len(lengths)} chains")

    cycles = max(lengths) + WINDOW + 16
    with open(os.path.join(work, "stubs.v"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: fill and tap cells, which have no function\n")
        handle.write(stubs(netlists, models + extra_files))
    with open(os.path.join(work, "defines.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        handle.write(f"`define SCAN_SHIFT_CHAINS {len(lengths)}\n`define SCAN_SHIFT_CYCLES {cycles}\n")
        if level != args.partition:
            handle.write("`define SCAN_SHIFT_TOP\n")
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for path in [os.path.join(work, "defines.svh")] + models + [os.path.join(work, "stubs.v")] + \
                extra_files + netlists + [args.bench]:
            handle.write(path + "\n")

    log = os.path.join(work, "scan_shift.log")
    command = [word.format(files=files) for word in shlex.split(args.simulator)]
    print(f"scan shift: {level} ({stage}) {len(lengths)} chains, {cycles} cycles", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise ShiftError(f"the simulation ran past {args.timeout} s, see {log}")
    if status != 0:
        raise ShiftError(f"the simulator exited with {status}, see {log}")

    results = judge(log, lengths, cycles)
    summary.append(f"{level}: netlist {netlist} ({stage}), {len(lengths)} chains, {cycles} shift cycles"
                   + (f", {note}" if note else ""))
    failed = 0
    for result in results:
        measured = result["measured"]
        good = result["wrong"] == 0 and measured == (result["length"], result["length"] % 2)
        failed += not good
        if measured:
            seen = f"{measured[0]} flops{' inverted' if measured[1] else ''}"
        else:
            seen = "no length fits"
        summary.append(f"  chain {result['chain']:2d}  length {result['length']:4d}  measured {seen:22s}  "
                       f"wrong bits {result['wrong']:4d} ({result['unknown']} unknown)  {'pass' if good else 'FAIL'}")
    return len(results) - failed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that simulates the files in {files}")
    parser.add_argument("--levels", nargs="+", default=["lra_channel", "coronado_lra"])
    parser.add_argument("--partition", default="lra_channel")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist of a single level, in place of its latest stage")
    parser.add_argument("--chains", help="chain list of the partition, in place of its stitcher's")
    parser.add_argument("--cut", help="case file naming a chain and position to cut in a copy of the netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--top-files", nargs="*", default=["tb/fakeram_256x128.v"], help="macro models of the top")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/scan_shift.txt")
    args = parser.parse_args()

    summary = ["Scan shift through every chain, zero-delay four-state simulation with scan_en high"]
    passed = failed = 0
    for level in args.levels:
        try:
            good, bad = run_level(args, level, summary)
            passed += good
            failed += bad
        except ShiftError as error:
            summary.append(f"{level}: FAIL {error}")
            failed += 1
    summary.append(f"scan shift: {passed} passed, {failed} failed")
    text = "\n".join(summary) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
