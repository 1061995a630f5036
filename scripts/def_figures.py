#!/usr/bin/env python3
"""Pins by interface, supply pins, macro places and the longest routed signal nets of a final DEF."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("axi_"):
        return "axi_*"
    if base in ("d2d_tx_valid", "d2d_tx_credit", "d2d_rx_valid", "d2d_rx_credit", "d2d_ready"):
        return "d2d control"
    return base


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def read_sections(path):
    """Die, pins, components and nets of the DEF, reading each section once."""
    die, pins, supplies, macros, nets = None, [], defaultdict(list), [], {}
    section, record = None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
                continue
            if line.startswith(("PINS ", "COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            record.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if section == "PINS":
                read_pin(text, pins, supplies)
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)", text)
                if match:
                    macros.append((match.group(1), match.group(2), int(match.group(3)) / 1000,
                                   int(match.group(4)) / 1000, match.group(5)))
            elif section == "NETS" and "+ USE SIGNAL" in text:
                nets[text.split()[1]] = layer_lengths(text)
    return die, pins, supplies, macros, nets


def read_pin(text, pins, supplies):
    name = text.split()[1]
    layer = re.search(r"\+ LAYER (\S+)", text).group(1)
    if "+ SPECIAL" in text:
        for shape_layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            supplies[name].append((shape_layer, int(x1), int(y1), int(x2), int(y2)))
        return
    x, y = (int(value) / 1000 for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text).groups())
    pins.append((name, layer, x, y))


def layer_lengths(text):
    lengths = defaultdict(float)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = statement.split()
        if not words:
            continue
        points = POINT.findall(statement)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[words[0]] += (abs(x - last[0]) + abs(y - last[1])) / 1000
            last = (x, y)
    return lengths


def edge_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def print_pins(die, pins):
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        groups[interface(name)].append((name, layer, x, y))
    print("interface,pins,edge,layer,from_um,to_um,min_pitch_um,order")
    for group, members in sorted(groups.items(), key=lambda item: min(p[2] + p[3] for p in item[1])):
        edges = sorted({edge_of(x, y, die) for _, _, x, y in members})
        layers = sorted({layer for _, layer, _, _ in members})
        along = sorted((x if edge_of(x, y, die) in ("north", "south") else y, name) for name, _, x, y in members)
        pitch = min((b[0] - a[0] for a, b in zip(along, along[1:])), default=0.0)
        bits = [bit(name) for _, name in along]
        if len(set(re.sub(r"\[\d+\]$", "", name) for _, name in along)) > 1:
            order = "mixed"
        elif bits == sorted(bits):
            order = "ascending"
        elif bits == sorted(bits, reverse=True):
            order = "descending"
        else:
            order = "interleaved"
        print(f"{group},{len(members)},{'/'.join(edges)},{'/'.join(layers)},"
              f"{along[0][0]:.3f},{along[-1][0]:.3f},{pitch:.3f},{order}")


def print_supplies(supplies):
    print("supply,layer,shapes,width_um,pitch_um,length_um")
    for net, shapes in sorted(supplies.items()):
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in shapes:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            lengths = [max(x2 - x1, y2 - y1) / 1000 for x1, y1, x2, y2 in boxes]
            # stubs at the die's edge are left out; straps run the die's length
            straps = [box for box, length in zip(boxes, lengths) if length >= max(lengths) / 2]
            widths = [min(x2 - x1, y2 - y1) / 1000 for x1, y1, x2, y2 in straps]
            vertical = sum(1 for x1, y1, x2, y2 in straps if y2 - y1 > x2 - x1) * 2 >= len(straps)
            centres = sorted({(x1 + x2) / 2000 if vertical else (y1 + y2) / 2000 for x1, y1, x2, y2 in straps})
            steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = steps[len(steps) // 2] if steps else 0.0
            print(f"{net},{layer},{len(centres)},{max(widths):.3f},{pitch:.3f},{max(lengths):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", type=int, default=12, help="how many of the longest signal nets")
    parser.add_argument("--net-list", help="file for the names of those nets, one a line")
    args = parser.parse_args()

    die, pins, supplies, macros, nets = read_sections(args.def_file)
    if die is None or not pins:
        sys.exit(f"{args.def_file}: no die or no pins")
    print(f"die,{die[0]:.3f},{die[1]:.3f}")
    print_pins(die, pins)
    print_supplies(supplies)
    print("macro,master,x_um,y_um,orientation")
    for macro in sorted(macros, key=lambda m: (m[1], m[2], m[3])):
        print(",".join(str(value) for value in macro))
    longest = sorted(nets.items(), key=lambda item: -sum(item[1].values()))[:args.nets]
    print("net,length_um,layers_um")
    for name, lengths in longest:
        layers = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(lengths.items()) if value >= 1)
        print(f"{name},{sum(lengths.values()):.1f},{layers}")
    if args.net_list:
        with open(args.net_list, "w") as handle:
            handle.write("".join(f"{name}\n" for name, _ in longest))


if __name__ == "__main__":
    main()
