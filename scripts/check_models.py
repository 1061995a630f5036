#!/usr/bin/env python3
"""Compares each level's timing models with the timer on the level's final netlist and parasitics.

Every port arc of a model (setup and hold at an input, early and late clock-to-output at an output, each
against its clock port) is evaluated at the slews and loads that the timer sees, with the constraints the
models are written from (the mode's SDC without set_driving_cell). The tables are sampled at fixed slews
and loads, while the timer uses the actual ones, and the model is written from the layout's own extraction
rather than its SPEF, so a figure passes within 5 ps or 3% of the timer's figure, whichever is larger. A
bus is one group, with its worst arc and worst difference in the table. A missing file, a Liberty group
the check does not read, or an arc on either side without a counterpart fails.
"""

import argparse
import os
import re
import sys
import time
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_runs import RunError, header, run_session, table, write_summary  # noqa: E402

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.03
CHECKS = ("setup", "hold", "late", "early")
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class LibertyError(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def child_groups(self, kind):
        return [child for child in self.children if child.kind == kind]


STATEMENT = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*(?::\s*("[^"]*"|[^;{}]*?)\s*;|'
                       r'\(\s*((?:"[^"]*"|[^()"{};])*?)\s*\)\s*(\{|;)))', re.S)


def read_liberty(path):
    """The file as a tree of groups; anything that is no Liberty statement stops the reading."""
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("file", "", 1)
    stack = [root]
    position = 0
    line = 1
    end = len(text.rstrip())
    while position < end:
        match = STATEMENT.match(text, position)
        if not match:
            raise LibertyError(f"{path} line {line}: unread text {text[position:position + 60].strip()!r}")
        line += text.count("\n", position, match.start(1) if match.group(1) else match.start(2))
        if match.group(1):
            if len(stack) == 1:
                raise LibertyError(f"{path} line {line}: closing brace outside any group")
            stack.pop()
        else:
            name = match.group(2)
            if match.group(3) is not None:
                stack[-1].attributes[name] = match.group(3).strip('"')
            elif match.group(5) == "{":
                group = Group(name, match.group(4).strip().strip('"'), line)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].complex.setdefault(name, []).append(match.group(4))
        line += text.count("\n", match.start(1) if match.group(1) else match.start(2), match.end())
        position = match.end()
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].kind}({stack[-1].name}) is not closed")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Table:
    def __init__(self, group, templates, where):
        self.variables = []
        indices = []
        if group.name != "scalar":
            if group.name not in templates:
                raise LibertyError(f"{where}: table {group.kind} names the unknown template {group.name}")
            self.variables, indices = [list(part) for part in templates[group.name]]
        for number in (1, 2, 3):
            if f"index_{number}" in group.complex:
                indices[number - 1] = numbers(group.complex[f"index_{number}"][0])
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group.complex.get("values", [""])[0])]
        if not rows:
            raise LibertyError(f"{where}: table {group.kind} has no values")
        if len(self.variables) > 2:
            raise LibertyError(f"{where}: table {group.kind} has {len(self.variables)} variables")
        shape = [len(index) for index in indices]
        if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)) \
                or len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0]) \
                or not shape and (len(rows) != 1 or len(rows[0]) != 1):
            raise LibertyError(f"{where}: table {group.kind} does not fit its indices {shape}")
        self.indices = indices
        self.rows = rows

    def value(self, point):
        """Linear in each variable between the samples and beyond them, as timers read a table."""
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"the check gives no value for the table variable {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and x > index[lower + 1]:
        lower += 1
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (x - x0) / (x1 - x0)


def scale_of(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"{where}: unit {text!r} is none of {', '.join(units)}")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_model(path):
    """Port arcs of the model's one cell: {(check, port, transition, clock port, clock edge): table}."""
    root = read_liberty(path)
    libraries = root.child_groups("library")
    if len(libraries) != 1 or len(root.children) != 1:
        raise LibertyError(f"{path}: {len(root.children)} top groups, not one library")
    library = libraries[0]
    time_scale = scale_of(library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1000.0}, path)
    load = library.complex.get("capacitive_load_unit", ["missing"])[0].split(",")
    load_scale = scale_of("".join(load), {"ff": 1.0, "pf": 1000.0}, path)
    templates = {}
    cells = []
    for group in library.children:
        if group.kind == "lu_table_template":
            variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
            indices = [numbers(group.complex[f"index_{n}"][0]) for n in (1, 2, 3) if f"index_{n}" in group.complex]
            if len(variables) != len(indices):
                raise LibertyError(f"{path} line {group.line}: template {group.name} has "
                                   f"{len(variables)} variables and {len(indices)} indices")
            templates[group.name] = (variables, indices)
        elif group.kind == "cell":
            cells.append(group)
        elif group.kind == "type":
            continue
        else:
            raise LibertyError(f"{path} line {group.line}: library group {group.kind} is not read by this check")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, not one")

    pins = []
    for group in cells[0].children:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for member in group.children:
                if member.kind != "pin":
                    raise LibertyError(f"{path} line {member.line}: bus group {member.kind} is not read by this check")
                pins.append(member)
        elif group.kind != "pg_pin":
            raise LibertyError(f"{path} line {group.line}: cell group {group.kind} is not read by this check")

    arcs = {}
    directions = {}
    capacitances = {}
    not_compared = []
    for pin in pins:
        directions[pin.name] = pin.attributes.get("direction", "")
        for transition in ("rise", "fall"):
            value = pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance", "0"))
            capacitances[(pin.name, transition)] = float(value) * load_scale
        edges = {}
        for timing in pin.children:
            where = f"{path} line {timing.line}, pin {pin.name}"
            if timing.kind != "timing":
                raise LibertyError(f"{where}: pin group {timing.kind} is not read by this check")
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {}
            for group in timing.children:
                if group.kind not in TABLES:
                    raise LibertyError(f"{where}: timing group {group.kind} is not read by this check")
                tables[group.kind] = Table(group, templates, where)
            if kind in CLOCK_PIN_TYPES and pin.attributes.get("clock") == "true":
                not_compared.append(f"{pin.name} {kind}")
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge", kind)
            related = timing.attributes.get("related_pin", "")
            if not match or not related or " " in related:
                raise LibertyError(f"{where}: timing type {kind} with related pin {related!r} "
                                   "is not compared by this check")
            if match.group(1):
                edge = "rise" if match.group(2) == "rising" else "fall"
                for transition in ("rise", "fall"):
                    name = f"{transition}_constraint"
                    if name in tables:
                        key = (match.group(1), pin.name, transition, related, edge)
                        if key in arcs:
                            raise LibertyError(f"{where}: a second {kind} arc to {related}")
                        arcs[key] = (tables[name], time_scale)
            else:
                edge = "rise" if match.group(3) == "rising" else "fall"
                edges.setdefault((related, edge), []).append((timing, tables))
        # Where an output has two groups for one clock edge, the one with an
        # sdf_cond holds the early times, as the model's header says; a lone
        # group serves both.
        for (related, edge), groups in edges.items():
            conditioned = [entry for entry in groups if "sdf_cond" in entry[0].attributes]
            plain = [entry for entry in groups if "sdf_cond" not in entry[0].attributes]
            if len(groups) == 1:
                picks = {"late": groups[0], "early": groups[0]}
            elif len(conditioned) == 1 and len(plain) == 1:
                picks = {"late": plain[0], "early": conditioned[0]}
            else:
                raise LibertyError(f"{path}, pin {pin.name}: {len(groups)} clock-to-output groups to {related} "
                                   f"{edge}, which the check cannot tell apart")
            for check, (timing, tables) in picks.items():
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        arcs[(check, pin.name, transition, related, edge)] = (tables[f"cell_{transition}"], time_scale)
    return {"arcs": arcs, "directions": directions, "capacitances": capacitances, "not_compared": not_compared,
            "load_scale": load_scale}


# constraints

def model_constraints(source, target):
    """The mode's constraints without set_driving_cell, as the models are written, and their cell derates."""
    derate = {"early": 1.0, "late": 1.0}
    with open(source) as handle:
        lines = [line for line in handle if "set_driving_cell" not in line]
    with open(target, "w") as handle:
        handle.writelines(lines)
    for line in lines:
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate" or "-cell_delay" not in words:
            continue
        if any(word.startswith("[") for word in words):
            continue
        flags = {word for word in words[1:] if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        if flags - {"-early", "-late", "-cell_delay", "-net_delay"} or len(values) != 1:
            raise RunError(f"{source}: derate {' '.join(words)!r} is not read by this check")
        for kind in ("early", "late"):
            if f"-{kind}" in flags or not flags & {"-early", "-late"}:
                derate[kind] = float(values[0])
    return derate


# timer report

def read_report(lines):
    run = header(lines, "model_timing")
    timer = {"clocks": {}, "inputs": {}, "outputs": {}, "clock_ports": set(), "arcs": {}, "through": []}
    for words in lines[1:]:
        try:
            kind = words[0]
            if kind == "clock":
                timer["clocks"][words[1]] = {"root": words[3], "slew": [float(value) for value in words[5:9]]}
            elif kind == "clock_port":
                timer["clock_ports"].add(words[1])
            elif kind == "input":
                timer["inputs"][words[1]] = [float(value) for value in words[3:7]]
            elif kind == "output":
                timer["outputs"][words[1]] = float(words[3])
            elif kind in CHECKS:
                timer["arcs"][(kind, words[1], words[2], words[3], words[4])] = \
                    (float(words[5]), words[6] if len(words) > 6 else "")
            elif kind == "through":
                timer["through"].append((words[1], words[2]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RunError(f"unparsed report line {' '.join(words)!r}")
    return run, timer


# comparison

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(level, mode, corner, model, timer, derate, tolerance_ps, tolerance_share, details):
    """Rows of the table, one for each port group and check, and the worst difference; every arc goes to details."""
    clock_slews = {}
    for clock in timer["clocks"].values():
        clock_slews[clock["root"]] = clock["slew"]
    rows = []
    worst_difference = (0.0, "")

    def row(group, check, clock, bits, model_value, timer_value, difference, result, note):
        rows.append([level, corner, mode, group, check, clock, bits, model_value, timer_value, difference,
                     result, note])

    # ports on one side only
    ports = set(timer["inputs"]) | set(timer["outputs"]) | timer["clock_ports"]
    for port in sorted(set(model["directions"]) ^ ports):
        side = "model" if port in model["directions"] else "netlist"
        row(group_of(port), "-", "-", "-", "-", "-", "-", "FAIL", f"port {port} only in the {side}")
    for source, endpoint in timer["through"]:
        row(group_of(source), "through", "-", "-", "-", "-", "-", "FAIL",
            f"{source} reaches output {endpoint} with no register between, and no arc is compared")

    groups = {}
    for key in set(model["arcs"]) | set(timer["arcs"]):
        check, port, transition, clock, edge = key
        groups.setdefault((group_of(port), check, f"{clock} {edge}"), []).append(key)
    for (group, check, clock), keys in sorted(groups.items()):
        compared = []
        unmatched = []
        for key in keys:
            _, port, transition, clock_port, edge = key
            reason = None
            if key not in model["arcs"]:
                reason = "no model arc"
            elif key not in timer["arcs"]:
                reason = "no timed path"
            elif clock_port not in clock_slews:
                reason = f"{clock_port} is no clock port of the timer"
            if reason:
                unmatched.append(f"{port} {transition}: {reason}")
                details.append(f"{check} {port} {transition} {clock} - - - FAIL {reason}")
                continue
            late = check in ("setup", "late")
            clock_slew = clock_slews[clock_port][(0 if late else 2) + (0 if edge == "rise" else 1)]
            table_of, time_scale = model["arcs"][key]
            if check in ("setup", "hold"):
                data_slew = timer["inputs"][port][(0 if late else 2) + (0 if transition == "rise" else 1)]
                point = {"related_pin_transition": clock_slew / time_scale,
                         "constrained_pin_transition": data_slew / time_scale}
                scale = time_scale
            else:
                # A timer adds the output pin's own capacitance, which holds
                # the wire inside the level, to the load outside.
                load = timer["outputs"][port] + model["capacitances"][(port, transition)]
                point = {"input_net_transition": clock_slew / time_scale,
                         "total_output_net_capacitance": load / model["load_scale"]}
                # The model's delays carry no derate, since the level above
                # derates a model's cell delays, so the constraints' own is
                # applied to them here.
                scale = time_scale * derate[check]
            try:
                model_value = table_of.value(point) * scale
            except LibertyError as error:
                unmatched.append(f"{port} {transition}: {error}")
                details.append(f"{check} {port} {transition} {clock} - - - FAIL {error}")
                continue
            timer_value = timer["arcs"][key][0]
            difference = model_value - timer_value
            allowed = max(tolerance_ps, tolerance_share * abs(timer_value))
            compared.append((port, transition, model_value, timer_value, difference, abs(difference) <= allowed,
                             allowed))
            details.append(f"{check} {port} {transition} {clock} {model_value:.1f} {timer_value:.1f} "
                           f"{difference:+.1f} {'pass' if abs(difference) <= allowed else 'FAIL'}")
        if not compared:
            row(group, check, clock, len({key[1] for key in keys}), "-", "-", "-", "FAIL",
                f"{len(unmatched)} arcs without a counterpart, first {unmatched[0]}")
            continue
        # the worst arc is the most demanding timer figure: the largest setup,
        # hold and late delay, the smallest early delay
        pick = min if check == "early" else max
        worst = pick(compared, key=lambda entry: entry[3])
        largest = max(compared, key=lambda entry: abs(entry[4]))
        failed = [entry for entry in compared if not entry[5]]
        if abs(largest[4]) > abs(worst_difference[0]):
            worst_difference = (largest[4], f"{level} {corner} {mode} {check} {largest[0]} {largest[1]}")
        notes = []
        if failed:
            notes.append(f"{len(failed)} of {len(compared)} arcs beyond tolerance")
        if unmatched:
            notes.append(f"{len(unmatched)} arcs without a counterpart, first {unmatched[0]}")
        notes.append(f"largest at {largest[0]} {largest[1]} (tolerance {largest[6]:.1f})")
        row(group, check, clock, len({entry[0] for entry in compared}), f"{worst[2]:.1f}", f"{worst[3]:.1f}",
            f"{largest[4]:+.1f}", "FAIL" if failed or unmatched else "pass", ", ".join(notes))
    return rows, worst_difference


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("--runner", required=True, help="command that runs a Tcl script in the timer")
    arguments.add_argument("--build", default="build")
    arguments.add_argument("--levels", nargs="+", default=["lra_channel", "coronado_lra"])
    arguments.add_argument("--modes", nargs="+", default=["func"])
    arguments.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    arguments.add_argument("--model", default="{build}/{level}/views/{level}_{corner}.lib",
                           help="pattern of the model of a level, mode and corner")
    arguments.add_argument("--partition", default="lra_channel",
                           help="partition that the other levels read as a cell, or none")
    arguments.add_argument("--partition-model", default="{build}/{partition}/views/{partition}_{corner}.lib",
                           help="pattern of the partition's model that the other levels read")
    arguments.add_argument("--netlist", default="{build}/{level}/final/final.v")
    arguments.add_argument("--spef", default="{build}/{level}/final/final.spef")
    arguments.add_argument("--sdc", default="constraints/{level}.{mode}.sdc")
    arguments.add_argument("--work", help="folder for logs and reports")
    arguments.add_argument("--out", help="summary file")
    arguments.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = arguments.parse_args()
    work = args.work or os.path.join(args.build, "checks", "models")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")
    os.makedirs(work, exist_ok=True)

    rows = []
    worst = (0.0, "")
    times = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                fields = dict(build=args.build, level=level, mode=mode, corner=corner, partition=args.partition)
                files = {name: getattr(args, name).format(**fields) for name in ("model", "netlist", "spef", "sdc")}
                if args.partition != "none" and level != args.partition:
                    files["partition model"] = args.partition_model.format(**fields)
                missing = [f"{name} {path}" for name, path in files.items() if not os.path.isfile(path)]
                if missing:
                    rows.append([level, corner, mode, "inputs", "-", "-", "-", "-", "-", "-", "FAIL",
                                 "missing " + ", ".join(missing)])
                    continue
                print(f"check models: {level} {mode} {corner}", flush=True)
                start = time.time()
                try:
                    model = read_model(files["model"])
                    sdc = os.path.join(work, f"{level}_{mode}_{corner}.sdc")
                    derate = model_constraints(files["sdc"], sdc)
                    session = types.SimpleNamespace(build=args.build, top=level, partition="none", sdc=sdc,
                                                    runner=args.runner, timeout=args.timeout)
                    paths = {"TOP_NETLIST": files["netlist"], "TOP_SPEF": files["spef"],
                             "LIBERTY": files.get("partition model", "")}
                    run, timer = read_report(run_session(session, script, mode, corner, paths, work,
                                                         f"model_timing_{level}"))
                except (LibertyError, RunError) as error:
                    rows.append([level, corner, mode, "run", "-", "-", "-", "-", "-", "-", "FAIL", str(error)])
                    continue
                if run.get("level") != level or run.get("corner") != corner or run.get("mode") != mode:
                    rows.append([level, corner, mode, "run", "-", "-", "-", "-", "-", "-", "FAIL",
                                 f"the report is of {run}"])
                    continue
                details = ["check port transition clock edge model timer difference result"]
                found, difference = compare(level, mode, corner, model, timer, derate, TOLERANCE_PS,
                                            TOLERANCE_SHARE, details)
                write_summary(os.path.join(work, f"arcs_{level}_{mode}_{corner}.txt"), "\n".join(details) + "\n")
                rows += found
                if abs(difference[0]) >= abs(worst[0]):
                    worst = difference
                times.append(f"{level} {mode} {corner} {time.time() - start:.0f} s")
                clocks = ", ".join(model["not_compared"]) or "none"
                print(f"  {len(model['arcs'])} model arcs, {len(timer['arcs'])} timed; clock pin checks not "
                      f"compared: {clocks}", flush=True)

    failed = sum(1 for row in rows if row[10] == "FAIL")
    passed = sum(1 for row in rows if row[10] == "pass")
    text = ("Timing models against the timer on each level's final netlist and parasitics (ps); "
            f"tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the timer's figure, whichever is larger\n\n")
    if rows:
        text += table(rows, ["level", "corner", "mode", "group", "check", "clock", "bits", "model", "timer",
                             "difference", "result", "note"])
    text += f"\nworst difference: {worst[0]:+.1f} ps ({worst[1] or 'none compared'})\n"
    text += f"run times: {'; '.join(times) or 'none'}\n"
    text += f"check models: {passed} passed, {failed} failed\n"
    print(text, end="")
    write_summary(args.out or os.path.join(args.build, "checks", "models.txt"), text)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
