#!/usr/bin/env python3
"""Outline and macro places of one level, from the synthesized netlist's area."""

import argparse
import json
import os
import math
import re
import subprocess
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# macros go on a grid that is common to the sites and the M5 pin tracks
MACRO_GRID = 0.432
# The SRAM's pins lie on its west edge on M4, so its bottom edge goes on a
# grid common to the rows and the M4 tracks (0.048 um), or the router finds
# no way into them.
SRAM_ROW_GRID = 2.16


def read_settings(path, env):
    """Evaluates a settings file in tclsh and returns its scalar variables."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and sizes[name]["class"] is None:
                    sizes[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_instances(netlist, top, masters):
    """Instances of the top module whose master has a LEF view: name to master."""
    instances = {}
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line).group(1) == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def snap(value, grid, how=math.floor):
    return round(how(value / grid + 1e-9) * grid, 4)


def plan_partition(settings, area, out):
    utilization = float(settings["utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    core = area["cells"] / utilization
    core_width = snap(math.sqrt(core / aspect), MACRO_GRID, math.ceil)
    core_height = snap(core / core_width, ROW_HEIGHT, math.ceil)
    # A frozen outline replaces the one derived from this netlist's area.
    if settings.get("die_size"):
        die_width, die_height = (float(value) for value in settings["die_size"].split())
        core_width = round(die_width - 2 * margin, 4)
        core_height = round(die_height - 2 * margin, 4)
    out["die"] = [0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4)]
    out["core"] = [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)]
    out["macros"] = []
    out["boxes"] = {}


def plan_top(settings, area, sizes, instances, out):
    utilization = float(settings["utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    gap_limit = float(settings["partition_channel"])
    trunk = float(settings["trunk_band"])
    west_least = float(settings["west_band"])
    partition = settings["partition"]
    names = settings["partition_instances"].split()
    sram = settings["sram_master"]
    part_width, part_height = sizes[partition]["size"]
    sram_width, sram_height = sizes[sram]["size"]

    total = area["cells"] + area["macros"]
    core = total / utilization
    width = math.sqrt(core / aspect)
    # The partition row sets the least width, with the AXI band at its west end.
    row = len(names) * part_width + (len(names) - 1) * gap_limit + west_least
    width = snap(max(width, row + 2 * margin), MACRO_GRID, math.ceil)
    height = snap(core / (width - 2 * margin) + 2 * margin, ROW_HEIGHT, math.ceil)
    least_height = part_height + trunk + sram_height + 2 * trunk
    height = snap(max(height, least_height), ROW_HEIGHT, math.ceil)
    if settings.get("die_size"):
        width, height = (float(value) for value in settings["die_size"].split())
    out["die"] = [0.0, 0.0, width, height]
    out["core"] = [margin, margin, round(width - margin, 4), round(height - margin, 4)]

    # partitions flush with the south and east edges, channels at most gap_limit
    macros = []
    boxes = {}
    pitch = snap(part_width + gap_limit, MACRO_GRID)
    east = snap(width - part_width, MACRO_GRID)
    part_x = [round(east - (len(names) - 1 - index) * pitch, 4) for index in range(len(names))]
    for index, name in enumerate(names):
        macros.append({"name": name, "master": partition, "x": part_x[index], "y": 0.0, "orient": "R0"})

    # four SRAMs over each partition: two mirrored pairs, pin edges facing a buffer channel
    sram_y = snap(part_height + trunk, SRAM_ROW_GRID, math.ceil)
    channel = snap((part_width - 4 * sram_width - 3 * MACRO_GRID) / 2, MACRO_GRID)
    srams = sorted(name for name, master in instances.items() if master == sram)
    per_channel = len(srams) // len(names)
    for index, name in enumerate(names):
        base = part_x[index]
        owned = [s for s in srams if re.search(settings["sram_owner_pattern"].replace("%c", str(index)), s)]
        if len(owned) != per_channel:
            sys.exit(f"floorplan: {len(owned)} SRAMs match channel {index}, expected {per_channel}")
        owned = sorted(owned, key=sram_order)
        lefts = [base]
        for step in (sram_width + channel, sram_width, sram_width + channel):
            lefts.append(snap(lefts[-1] + step, MACRO_GRID, math.ceil))
        orients = ["MY", "R0", "MY", "R0"]
        for position, sram_name in enumerate(owned):
            macros.append({"name": sram_name, "master": sram, "x": lefts[position],
                           "y": sram_y, "orient": orients[position]})
        for pair in range(2):
            left = lefts[2 * pair] + sram_width
            right = lefts[2 * pair + 1]
            boxes[f"buffer_{index}_{pair}"] = [round(left, 4), sram_y, round(right, 4),
                                               round(sram_y + sram_height, 4)]
        boxes[f"north_{index}"] = [base, round(sram_y + sram_height, 4), round(base + part_width, 4),
                                   out["core"][3]]
        boxes[f"trunk_{index}"] = [base, part_height, round(base + part_width, 4), sram_y]
    boxes["west"] = [out["core"][0], out["core"][1], round(part_x[0], 4), out["core"][3]]
    out["macros"] = macros
    out["boxes"] = boxes
    out["partition_pitch"] = pitch
    out["partition_channel"] = round(pitch - part_width, 4)
    out["sram_channel"] = channel


def sram_order(name):
    return [int(number) for number in re.findall(r"\d+", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, os.environ)
    sizes = read_lef_sizes(args.lef)
    design = settings["design"]
    instances = read_instances(args.netlist, design, sizes)
    area = {"cells": 0.0, "macros": 0.0, "cell_count": 0, "macro_count": 0}
    for name, master in instances.items():
        width, height = sizes[master]["size"]
        if sizes[master]["class"] == "BLOCK":
            area["macros"] += width * height
            area["macro_count"] += 1
        else:
            area["cells"] += width * height
            area["cell_count"] += 1

    plan = {"design": design, "area": area, "settings": settings}
    if settings.get("partition"):
        plan_top(settings, area, sizes, instances, plan)
    else:
        plan_partition(settings, area, plan)
    die = plan["die"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan["utilization"] = round((area["cells"] + area["macros"]) / core_area, 4)

    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# written by flow/floorplan.py\n")
        handle.write(f"set die_area {{{' '.join(str(v) for v in die)}}}\n")
        handle.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        handle.write("set macro_places {\n")
        for macro in plan["macros"]:
            handle.write(f"  {{{macro['name']} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        handle.write("}\n")
        handle.write("array set boxes {\n")
        for name, box in plan["boxes"].items():
            handle.write(f"  {name} {{{' '.join(str(v) for v in box)}}}\n")
        handle.write("}\n")
    print(f"{design}: die {die[2]} x {die[3]} um, cells {area['cell_count']} ({area['cells']:.0f} um2), "
          f"macros {area['macro_count']} ({area['macros']:.0f} um2), utilization {plan['utilization']:.1%}")


if __name__ == "__main__":
    main()
