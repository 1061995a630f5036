#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import read_instances, read_lef_sizes, read_settings  # noqa: E402

# the specification's floorplan targets
TARGET_UTILIZATION = {"lra_channel": 0.52, "coronado_lra": 0.54}
UTILIZATION_TOLERANCE = 0.01
PARTITION_CHANNEL_LIMIT = 12.0
# "at most about 1,000 flops" a chain
CHAIN_TOLERANCE = 1.05
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_EDGE_SLACK = 0.2


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set()}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                component = {"master": words[2], "placed": bool(match)}
                if match:
                    component.update(x=int(match.group(2)), y=int(match.group(3)), orient=match.group(4))
                design["components"][words[1]] = component
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "layers": []}
                    design["pins"][words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    index = words.index("LAYER")
                    pin["layers"].append(words[index + 1])
                    if "rect" not in pin:
                        numbers = [int(v) for v in re.findall(r"-?\d+", " ".join(words[index + 2:]))]
                        pin["rect"] = numbers[:4]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    pin["x"] = int(match.group(2))
                    pin["y"] = int(match.group(3))
            elif section == "SPECIALNETS":
                for layer in re.findall(r"\b(M\d)\b", line):
                    design["special_layers"].add(layer)
    scale = design["dbu"]
    for pin in design["pins"].values():
        if "x" in pin and "rect" in pin:
            x0, y0, x1, y1 = pin["rect"]
            pin["cx"] = (pin["x"] + (x0 + x1) / 2) / scale
            pin["cy"] = (pin["y"] + (y0 + y1) / 2) / scale
    return design


def component_box(component, sizes, scale):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / scale
    y = component["y"] / scale
    return [x, y, x + width, y + height]


def edge_of(pin, die):
    distances = {"south": abs(pin["cy"] - die[1]), "north": abs(die[3] - pin["cy"]),
                 "west": abs(pin["cx"] - die[0]), "east": abs(die[2] - pin["cx"])}
    return min(distances, key=distances.get)


def bus(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_layers(report, level, settings, limits, design, grid_built):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(settings["max_layer"] == top_layer,
                 f"routing: the flow routes signals up to {settings['max_layer']}, the limit is {top_layer}")
    report.check(LAYER_ORDER.index(settings["supply_pin_layer"]) <= LAYER_ORDER.index(supply_layer),
                 f"routing: supply pins on {settings['supply_pin_layer']}, above {supply_layer}")
    high_pins = []
    for name, pin in design["pins"].items():
        highest = max((LAYER_ORDER.index(layer) for layer in pin["layers"] if layer in LAYER_ORDER), default=0)
        limit = supply_layer if pin["use"] in ("POWER", "GROUND") else top_layer
        if highest > LAYER_ORDER.index(limit):
            high_pins.append(name)
    report.check(not high_pins, f"routing: {len(high_pins)} pins above the layer limit, such as {high_pins[:3]}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not grid_built:
        print("grid: the supply grid comes after this stage, so its pins are not checked")
        return
    report.check(supply_pins and all(settings["supply_pin_layer"] in pin["layers"] for pin in supply_pins),
                 f"grid: supply pins are not on {settings['supply_pin_layer']} straps")
    above = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer)]
    report.check(not above, f"grid: supply wires on {', '.join(sorted(above))}, above {supply_layer}")


def check_utilization(report, level, settings, netlist, sizes, design):
    instances = read_instances(netlist, settings["design"], sizes)
    area = sum(sizes[m]["size"][0] * sizes[m]["size"][1] for m in instances.values())
    scale = design["dbu"]
    die = [value / scale for value in design["die"]]
    margin = float(settings["core_margin"])
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    utilization = area / core
    target = TARGET_UTILIZATION[level]
    report.check(abs(float(settings["utilization"]) - target) < 1e-6,
                 f"utilization: the settings aim at {settings['utilization']}, the target is {target}")
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization: the synthesized netlist fills {utilization:.1%} of the core, target {target:.0%}")
    print(f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, utilization at the floorplan "
          f"{utilization:.1%}")
    return die


def check_partition_pins(report, design, die):
    width = die[2] - die[0]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or "cx" not in pin:
            continue
        base, bit = bus(name)
        edge = edge_of(pin, die)
        if base in ("phy_rx_data", "phy_tx_data"):
            lane = bit // 32
            low = die[0] + width * lane / 8 - PIN_EDGE_SLACK - 1.0
            high = die[0] + width * (lane + 1) / 8 + PIN_EDGE_SLACK + 1.0
            if edge != "south" or not low <= pin["cx"] <= high:
                misplaced.append(f"{name} ({edge}, x {pin['cx']:.2f})")
        elif edge != "north":
            misplaced.append(f"{name} ({edge})")
    report.check(not misplaced, f"pins: {len(misplaced)} off their side or lane, such as {misplaced[:3]}")
    clock = design["pins"].get("lane_clk")
    report.check(clock is not None and edge_of(clock, die) == "north"
                 and abs(clock["cx"] - (die[0] + width / 2)) <= 1.0,
                 "pins: lane_clk is not at the centre of the north edge")


def check_top_pins(report, design, die, partitions):
    height = die[3] - die[1]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or "cx" not in pin:
            continue
        base, bit = bus(name)
        edge = edge_of(pin, die)
        if base in ("phy_rx_data", "phy_tx_data"):
            channel = bit // 256
            box = partitions[channel]["box"] if channel < len(partitions) else None
            if edge != "south" or box is None or not box[0] <= pin["cx"] <= box[2]:
                misplaced.append(f"{name} ({edge}, x {pin['cx']:.2f})")
        elif base.startswith("d2d_") or base == "core_phase":
            if edge != "north":
                misplaced.append(f"{name} ({edge})")
        elif edge != "west":
            misplaced.append(f"{name} ({edge})")
    report.check(not misplaced, f"pins: {len(misplaced)} off their side, such as {misplaced[:3]}")
    clock = design["pins"].get("lane_clk")
    report.check(clock is not None and edge_of(clock, die) == "west"
                 and abs(clock["cy"] - (die[1] + height / 2)) <= 1.0,
                 "pins: lane_clk is not at the middle of the west edge")


def check_macros(report, settings, design, sizes, die):
    scale = design["dbu"]
    macros = {name: dict(c, box=component_box(c, sizes, scale)) for name, c in design["components"].items()
              if c["placed"] and sizes.get(c["master"], {}).get("class") == "BLOCK"}
    partitions = sorted((dict(m, name=n) for n, m in macros.items() if m["master"] == settings.get("partition")),
                        key=lambda m: m["box"][0])
    srams = {n: m for n, m in macros.items() if m["master"] == settings.get("sram_master")}
    if not settings.get("partition"):
        report.check(not macros, f"macros: the partition holds {len(macros)} macros")
        return []

    # partitions: upright, flush with the south edge, in a row with narrow channels
    report.check(len(partitions) == len(settings["partition_instances"].split()),
                 f"macros: {len(partitions)} partitions placed")
    for partition in partitions:
        report.check(partition["orient"] == "N", f"macros: {partition['name']} is {partition['orient']}, not N")
        report.check(abs(partition["box"][1] - die[1]) < 1e-3,
                     f"macros: {partition['name']} is not flush with the south edge")
    for left, right in zip(partitions, partitions[1:]):
        gap = right["box"][0] - left["box"][2]
        report.check(0 <= gap <= PARTITION_CHANNEL_LIMIT + 1e-3,
                     f"macros: channel of {gap:.2f} um between {left['name']} and {right['name']}")

    # SRAMs: over their partition, pin edge (left in R0) facing a buffer channel
    halo_x, halo_y = (float(v) for v in settings["macro_halo"].split())
    for name, sram in srams.items():
        box = sram["box"]
        report.check(sram["orient"] in ("N", "FN"), f"macros: {name} is {sram['orient']}, not N or FN")
        owner = [p for p in partitions if p["box"][0] - 1e-3 <= box[0] and box[2] <= p["box"][2] + 1e-3
                 and box[1] >= p["box"][3]]
        report.check(len(owner) == 1, f"macros: {name} stands over no partition")
        pin_x = box[0] if sram["orient"] == "N" else box[2]
        facing = [m for other, m in macros.items() if other != name and m["box"][1] < box[3]
                  and box[1] < m["box"][3]
                  and (m["box"][2] <= pin_x + 1e-3 if sram["orient"] == "N" else m["box"][0] >= pin_x - 1e-3)]
        room = min((abs(pin_x - (m["box"][2] if sram["orient"] == "N" else m["box"][0])) for m in facing),
                   default=math.inf)
        report.check(room >= 10.0, f"macros: {name} faces {room:.1f} um of channel at its pins")

    # keep-outs: no cell inside a macro's halo
    intruders = []
    for cell_name, cell in design["components"].items():
        if not cell["placed"] or sizes.get(cell["master"], {}).get("class") == "BLOCK":
            continue
        if cell["master"] not in sizes:
            continue
        x0, y0, x1, y1 = component_box(cell, sizes, scale)
        for macro in macros.values():
            mx0, my0, mx1, my1 = macro["box"]
            if x0 < mx1 + halo_x - 1e-3 and mx0 - halo_x + 1e-3 < x1 and \
               y0 < my1 + halo_y - 1e-3 and my0 - halo_y + 1e-3 < y1:
                intruders.append(cell_name)
                break
    report.check(not intruders, f"keep-outs: {len(intruders)} cells within a macro halo, such as {intruders[:3]}")
    return partitions


def check_chains(report, settings, design, chains_path):
    with open(chains_path) as handle:
        chains = json.load(handle)
    count = int(settings["scan_chains"])
    longest = int(settings["scan_max_length"])
    lengths = [len(chain["flops"]) for chain in chains["chains"]]
    report.check(len(lengths) == count, f"scan: {len(lengths)} chains, the settings ask for {count}")
    ports = [name for name in design["pins"] if bus(name)[0] == "scan_in"]
    base = int(settings["scan_port_index_base"])
    report.check(all(f"scan_in[{base + i}]" in design["pins"] and f"scan_out[{base + i}]" in design["pins"]
                     for i in range(count)), f"scan: the level lacks ports for {count} chains ({len(ports)} found)")
    report.check(max(lengths, default=0) <= longest * CHAIN_TOLERANCE,
                 f"scan: the longest chain holds {max(lengths, default=0)} flops, over about {longest}")
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    on_chains = [flop for chain in chains["chains"] for flop in chain["flops"]]
    report.check(len(on_chains) == len(set(on_chains)), "scan: a flop stands on two chains")
    missing = scan_flops - set(on_chains)
    unknown = set(on_chains) - scan_flops
    report.check(not missing, f"scan: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    report.check(not unknown, f"scan: {len(unknown)} chain members are no scan flops, such as {sorted(unknown)[:3]}")
    report.check(len(scan_flops) <= count * longest * CHAIN_TOLERANCE,
                 f"scan: {len(scan_flops)} flops need more than {count} chains of about {longest}")
    excluded = [flop for flop in on_chains
                if any(fnmatch_name(flop, pattern) for pattern in settings["scan_excluded_flops"].split())]
    report.check(not excluded, f"scan: {len(excluded)} flops that must stay off the chains are on them, "
                               f"such as {excluded[:3]}")
    print(f"scan: {len(scan_flops)} flops on {len(lengths)} chains of {min(lengths, default=0)} "
          f"to {max(lengths, default=0)}")


def fnmatch_name(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--case", help="folder of a test case with case.json")
    args = parser.parse_args()

    if args.case:
        with open(os.path.join(args.case, "case.json")) as handle:
            case = {key: os.path.join(args.case, value) if key != "level" else value
                    for key, value in json.load(handle).items()}
        level = case["level"]
    else:
        level = args.level
        stage_dir = os.path.join(args.build, level, args.stage)
        case = {"level": level, "settings": f"flow/settings/{level}.tcl",
                "limits": f"signoff/{level}.limits.toml",
                "netlist": os.environ.get(f"NETLIST_{level}") or os.path.join(args.build, level, "synth", "synth.v"),
                "def": os.path.join(stage_dir, f"{args.stage}.def")}
        if args.stage in ("global_place", "place"):
            case["chains"] = os.path.join(args.build, level, "global_place", "scan_chains.json")

    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    env.setdefault("BUILD", args.build)
    for key in ("settings", "limits", "netlist", "def") + (("chains",) if "chains" in case else ()):
        if not os.path.exists(case[key]):
            print(f"FAIL {level}: {key} file {case[key]} is missing")
            return 1
    settings = read_settings(case["settings"], env)
    with open(case["limits"], "rb") as handle:
        limits = tomllib.load(handle)
    lefs = [os.path.join(env["PLATFORM_DIR"], "lef", name)
            for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += settings.get("macro_lefs", "").split()
    missing = [lef for lef in lefs if not os.path.exists(lef)]
    if missing:
        print(f"FAIL {level}: LEF {missing[0]} is missing")
        return 1
    sizes = read_lef_sizes(lefs)
    design = read_def(case["def"])

    report = Report()
    die = check_utilization(report, level, settings, case["netlist"], sizes, design)
    check_layers(report, level, settings, limits, design, args.case or args.stage not in ("floorplan", "scan"))
    partitions = check_macros(report, settings, design, sizes, die)
    if settings.get("partition"):
        check_top_pins(report, design, die, partitions)
    else:
        check_partition_pins(report, design, die)
    if "chains" in case:
        check_chains(report, settings, design, case["chains"])
    else:
        print("scan: chains are stitched at global placement, so this stage has none to check")

    for failure in report.failures:
        print(f"FAIL {level}: {failure}")
    print(f"{level}: {report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
