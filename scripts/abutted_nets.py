#!/usr/bin/env python3
"""Nets of a level that its parasitics leave out: each must join a port to a block pin by abutment, with no wire."""

import argparse
import fnmatch
import re
import sys


class CheckError(Exception):
    pass


def statements(path, section):
    """Statements of one DEF section, each as the text between '-' and ';'."""
    inside, current = False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            current.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    if not inside:
        raise CheckError(f"{path}: no {section} section")
    raise CheckError(f"{path}: the {section} section does not end")


def read_def(path, macro):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")

    blocks = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        if len(words) >= 3 and words[2] == macro:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                raise CheckError(f"{path}: {words[1]} has no placement")
            if match.group(3) != "N":
                raise CheckError(f"{path}: {words[1]} is placed {match.group(3)}, and only N is read")
            blocks[words[1]] = (int(match.group(1)), int(match.group(2)))
    if not blocks:
        raise CheckError(f"{path}: no instance of {macro}")

    ports = {}
    for text in statements(path, "PINS"):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", text)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            ports[name] = (layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    nets = {}
    for text in statements(path, "NETS"):
        words = text.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        routed = bool(re.search(r"\+ (ROUTED|FIXED|COVER)\b", text))
        nets[words[1].replace("\\", "")] = (connections, routed)
    return units, blocks, ports, nets


def read_lef_pins(path, units):
    pins, name, layer = {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) == 2:
                name, layer = words[1], None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer and words[:1] == ["RECT"]:
                box = tuple(round(float(value) * units) for value in words[1:5])
                pins.setdefault(name, []).append((layer, box))
            elif words[:2] == ["END", name]:
                name = None
    if not pins:
        raise CheckError(f"{path}: no pin shapes")
    return pins


def read_spef_nets(path):
    names, nets = {}, set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return nets


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def judge(net, connections, routed, ports, blocks, pins, pattern):
    if not fnmatch.fnmatchcase(net, pattern):
        return f"is not a net of the pattern {pattern}"
    if routed:
        return "has wires but no parasitics"
    port_names = [pin for instance, pin in connections if instance == "PIN"]
    block_pins = [(instance, pin) for instance, pin in connections if instance in blocks]
    if len(port_names) != 1 or len(block_pins) != 1 or len(connections) != 2:
        return f"joins {len(connections)} pins, not one port and one block pin"
    if port_names[0] not in ports:
        return f"port {port_names[0]} has no placed shape"
    layer, port_box = ports[port_names[0]]
    instance, pin = block_pins[0]
    x, y = blocks[instance]
    for pin_layer, box in pins.get(pin, []):
        if pin_layer == layer and overlaps(port_box, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)):
            return None
    return f"port {port_names[0]} does not touch {instance}/{pin} on {layer}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pattern", required=True, help="the nets that may abut, as a glob")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines, failures = [], 0
    try:
        units, blocks, ports, nets = read_def(args.def_file, args.macro)
        pins = read_lef_pins(args.lef, units)
        extracted = read_spef_nets(args.spef)
        missing = sorted(net for net, (connections, routed) in nets.items()
                         if len(connections) >= 2 and net not in extracted)
        for net in missing:
            connections, routed = nets[net]
            reason = judge(net, connections, routed, ports, blocks, pins, args.pattern)
            if reason:
                failures += 1
                lines.append(f"FAIL {net}: {reason}")
        lines.append(f"abutted nets: {len(nets)} nets, {len(extracted)} with parasitics, "
                     f"{len(missing)} without, {len(missing) - failures} of them abutted with no wire, "
                     f"{failures} failed")
    except (CheckError, OSError) as error:
        failures = 1
        lines.append(f"abutted nets: FAIL, {error}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text[-4000:] if len(text) > 4000 else text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
