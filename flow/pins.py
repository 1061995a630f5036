#!/usr/bin/env python3
"""Pin places of one level on the kit's pin tracks, written as place_pin commands."""

import argparse
import json
import re
import sys

# pin tracks of the kit's make_tracks: M5 runs north-south, M4 east-west
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_WIDTH = 0.024
PIN_LENGTH = 0.096
CORNER_KEEPOUT = 1.0


def read_ports(netlist, top):
    """Bits of the top module's ports, in declaration order: name to direction."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line).group(1) == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def bus(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Edge:
    """One side of the die with its pin tracks; targets become distinct tracks in order."""

    def __init__(self, side, die, layer, spacing):
        self.side = side
        self.die = die
        self.layer = layer
        self.spacing = spacing
        offset, pitch = TRACKS[layer]
        self.offset = offset
        self.pitch = pitch
        length = die[2] if side in ("north", "south") else die[3]
        self.first = int((CORNER_KEEPOUT - offset) / pitch) + 1
        self.last = int((length - CORNER_KEEPOUT - offset) / pitch)
        self.fixed = {}
        self.free = []

    def track(self, coordinate):
        return int(round((coordinate - self.offset) / self.pitch))

    def fix(self, name, coordinate):
        self.fixed[name] = self.track(coordinate)

    def want(self, name, coordinate):
        self.free.append((coordinate, name))

    def assign(self):
        """Keeps the target order, holds the spacing and steps around fixed pins."""
        places = dict(self.fixed)
        bounds = [self.first - self.spacing] + sorted(self.fixed.values()) + [self.last + self.spacing]
        segments = [[] for _ in bounds[1:]]
        for coordinate, name in sorted(self.free):
            target = min(max(self.track(coordinate), self.first), self.last)
            index = next(i for i, high in enumerate(bounds[1:]) if target <= high)
            segments[index].append((target, name))
        for index, group in enumerate(segments):
            if not group:
                continue
            lowest = bounds[index] + self.spacing
            highest = bounds[index + 1] - self.spacing
            room = (highest - lowest) // self.spacing + 1
            if len(group) > room:
                sys.exit(f"pins: {len(group)} pins between tracks {lowest} and {highest} on the "
                         f"{self.side} edge, room for {room}")
            tracks = []
            for target, _ in group:
                tracks.append(max(target, lowest if not tracks else tracks[-1] + self.spacing))
            tracks[-1] = min(tracks[-1], highest)
            for position in range(len(tracks) - 2, -1, -1):
                tracks[position] = min(tracks[position], tracks[position + 1] - self.spacing)
            for (_, name), track in zip(group, tracks):
                places[name] = track
        return places

    def location(self, track):
        along = round(self.offset + track * self.pitch, 4)
        if self.side == "south":
            return along, PIN_LENGTH / 2
        if self.side == "north":
            return along, round(self.die[3] - PIN_LENGTH / 2, 4)
        if self.side == "west":
            return PIN_LENGTH / 2, along
        return round(self.die[2] - PIN_LENGTH / 2, 4), along


def plan_partition(ports, plan, settings):
    die = plan["die"]
    width = die[2]
    spacing = int(settings["pin_pitch_tracks"])
    south = Edge("south", die, settings["pin_layer_ver"], spacing)
    north = Edge("north", die, settings["pin_layer_ver"], spacing)
    lanes = 8

    # PHY words: lane l in column l from the west, received bits then sent bits
    for name in ports:
        base, bit = bus(name)
        if base in ("phy_rx_data", "phy_tx_data"):
            lane, index = divmod(bit, 32)
            slot = index + (32 if base == "phy_tx_data" else 0)
            south.want(name, width * (lane + (slot + 0.5) / 64) / lanes)

    # flit bits in two groups under the SRAM buffer channels of the top, sent and received interleaved
    group_pitch = spacing * north.pitch
    for name in ports:
        base, bit = bus(name)
        if base in ("tx_flit", "rx_flit"):
            group, index = divmod(bit, 256)
            slot = 2 * index + (1 if base == "rx_flit" else 0)
            north.want(name, width * (0.25 + 0.5 * group) + (slot - 255.5) * group_pitch)

    # clock at the centre, scan ports over their chain's strip, control between the flit groups
    north.fix("lane_clk", width / 2)
    chains = int(settings["scan_chains"])
    control = [name for name in ports if bus(name)[0] not in
               ("phy_rx_data", "phy_tx_data", "tx_flit", "rx_flit", "scan_in", "scan_out", "lane_clk")]
    for name in ports:
        base, bit = bus(name)
        if base in ("scan_in", "scan_out"):
            north.want(name, width * (bit + 0.5) / chains + (0.2 if base == "scan_out" else -0.2))
    for index, name in enumerate(control):
        side = -1 if index % 2 == 0 else 1
        north.want(name, width / 2 + side * (index // 2 + 1) * group_pitch)
    return [south, north]


def plan_top(ports, plan, settings, partition_pins):
    die = plan["die"]
    spacing = int(settings["pin_pitch_tracks"])
    south = Edge("south", die, settings["pin_layer_ver"], spacing)
    north = Edge("north", die, settings["pin_layer_ver"], spacing)
    west = Edge("west", die, settings["pin_layer_hor"], spacing)
    partitions = [m for m in plan["macros"] if m["master"] == settings["partition"]]
    partitions.sort(key=lambda m: m["x"])
    inner = {name: pin for name, pin in partition_pins.items()}
    part_width = max(pin["x"] for pin in inner.values())

    for name in ports:
        base, bit = bus(name)
        # PHY pins land on the partition's own pins at the south edge
        if base in ("phy_rx_data", "phy_tx_data"):
            channel, index = divmod(bit, 256)
            pin = inner[f"{base}[{index}]"]
            south.fix(name, partitions[channel]["x"] + pin["x"])
        # die-side flits over their partition's flit pins
        elif base in ("d2d_tx_flit", "d2d_rx_flit"):
            channel, index = divmod(bit, 512)
            inner_name = ("tx_flit" if base == "d2d_tx_flit" else "rx_flit") + f"[{index}]"
            north.want(name, partitions[channel]["x"] + inner[inner_name]["x"])
        elif base.startswith("d2d_"):
            north.want(name, partitions[bit]["x"] + part_width / 2)

    # west edge: clock at mid height, control near it, AXI and photonics over the SRAM band
    height = die[3]
    west.fix("lane_clk", height / 2)
    sram_band = [box for key, box in plan["boxes"].items() if key.startswith("buffer_")]
    band_low = min(box[1] for box in sram_band)
    band_high = max(box[3] for box in sram_band)
    west_names = [name for name in ports if bus(name)[0].startswith(("axi_", "pctl_"))]
    for index, name in enumerate(west_names):
        west.want(name, band_low + (band_high - band_low) * (index + 0.5) / len(west_names))
    scan_names = [name for name in ports if bus(name)[0] in ("scan_in", "scan_out")]
    for index, name in enumerate(scan_names):
        west.want(name, band_low * (index + 0.5) / len(scan_names))
    others = [name for name in ports if name != "lane_clk" and name not in west_names and name not in scan_names
              and not bus(name)[0].startswith(("phy_", "d2d_")) and name != "core_phase"]
    for index, name in enumerate(others):
        west.want(name, height / 2 + (-1 if index % 2 == 0 else 1) * (index // 2 + 1) * spacing * west.pitch)
    if "core_phase" in ports:
        north.want("core_phase", plan["boxes"]["west"][2] / 2)
    return [south, north, west]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--partition-pins", help="pins.json of the partition")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    settings = plan["settings"]
    ports = read_ports(args.netlist, plan["design"])
    if settings.get("partition"):
        with open(args.partition_pins) as handle:
            partition_pins = json.load(handle)
        edges = plan_top(ports, plan, settings, partition_pins)
    else:
        edges = plan_partition(ports, plan, settings)

    pins = {}
    for edge in edges:
        for name, track in edge.assign().items():
            x, y = edge.location(track)
            pins[name] = {"edge": edge.side, "layer": edge.layer, "x": x, "y": y}
    missing = sorted(set(ports) - set(pins))
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, such as {missing[:5]}")

    with open(args.json, "w") as handle:
        json.dump(pins, handle, indent=0)
    with open(args.tcl, "w") as handle:
        handle.write("# written by flow/pins.py\n")
        for name, pin in pins.items():
            size = f"{PIN_WIDTH} {PIN_LENGTH}" if pin["edge"] in ("north", "south") else f"{PIN_LENGTH} {PIN_WIDTH}"
            handle.write(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} "
                         f"-location {{{pin['x']} {pin['y']}}} -pin_size {{{size}}}\n")
    counts = {}
    for pin in pins.values():
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
    print(f"{plan['design']}: pins " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
