#!/usr/bin/env python3
"""Replace the kit's clock gates in a flat RTLIL design by clock enables."""
import argparse
import re
import sys

GATE = "ICGx2_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")

    # gates and their pins
    gates = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell \\?" + GATE + r" (\S+)$", lines[index])
        if match:
            end = index
            pins = {}
            while lines[end].strip() != "end":
                pin = re.match(r"\s*connect \\(\w+) (.+)$", lines[end])
                if pin:
                    pins[pin.group(1)] = pin.group(2)
                end += 1
            gates.append((index, end, pins))
            index = end
        index += 1
    if not gates:
        sys.exit("gate_to_enable: no clock gate in the design")

    by_clock = {}
    for number, (_, _, pins) in enumerate(gates):
        by_clock[pins["GCLK"]] = (number, pins)

    # Every $dff behind a gate becomes a $dffe on the gate's input clock,
    # enabled by ENA | SE. The gate's latch holds that value from the low
    # phase, which is what a register sampling it at the same edge sees.
    output = []
    rewritten = [0] * len(gates)
    skip = set()
    for start, end, _ in gates:
        skip.update(range(start, end + 1))
    index = 0
    while index < len(lines):
        if index in skip:
            index += 1
            continue
        match = re.match(r"(\s*)cell \$dff (\S+)$", lines[index])
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            body = lines[index:end + 1]
            clock = next((re.match(r"\s*connect \\CLK (.+)$", line).group(1)
                          for line in body if re.match(r"\s*connect \\CLK ", line)), None)
            if clock in by_clock:
                number, pins = by_clock[clock]
                rewritten[number] += 1
                indent = match.group(1)
                body[0] = f"{indent}cell $dffe {match.group(2)}"
                body = [line if not re.match(r"\s*connect \\CLK ", line)
                        else f"{indent}  connect \\CLK {pins['CLK']}" for line in body]
                body.insert(1, f"{indent}  parameter \\EN_POLARITY 1")
                body.insert(-1, f"{indent}  connect \\EN \\gate_enable_{number}")
            output.extend(body)
            index = end + 1
            continue
        output.append(lines[index])
        index += 1

    # one OR cell per gate, its wire declared at the top of the module
    module_start = next(i for i, line in enumerate(output) if line.startswith("module "))
    output[module_start + 1:module_start + 1] = [f"  wire \\gate_enable_{number}" for number in range(len(gates))]
    module_end = next(i for i in range(module_start, len(output)) if output[i] == "end")
    extra = []
    for number, (_, _, pins) in enumerate(gates):
        extra += [
            f"  cell $or $gate_enable_{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {pins['ENA']}",
            f"    connect \\B {pins['SE']}",
            f"    connect \\Y \\gate_enable_{number}",
            "  end",
            f"  connect {pins['GCLK']} {pins['CLK']}",
        ]
    output[module_end:module_end] = extra
    open(args.target, "w").write("\n".join(output))

    for number, (_, _, pins) in enumerate(gates):
        print(f"gate_to_enable: gate {number} at {pins['GCLK']}: {rewritten[number]} registers")
    if min(rewritten) == 0:
        sys.exit("gate_to_enable: a gate with no register behind it")


if __name__ == "__main__":
    main()
