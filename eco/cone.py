#!/usr/bin/env python3
"""Writes the logic that an ECO copies from a resynthesised netlist.

For each named register of the new netlist, the combinational cone that
drives its D pin is traced back to register and macro outputs and to input
ports. The cells of the cones, the nets at their boundary and the new
registers are written as Tcl lists for eco/partition_patch.tcl.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def matches(name, pattern):
    """a pattern's only wildcard is *, so that brackets stand for themselves"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"module {module}(")
    if start < 0:
        raise Failure(f"module {module} not found in {path}")
    end = text.find("endmodule", start)
    body = text[start:end]

    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        name = net_name(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

    if re.search(r"^\s*assign\s", body, re.M):
        raise Failure("the netlist has assign statements, which this script does not follow")

    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2) is None:
                continue
            connections[pin.group(1)] = net_name(pin.group(2))
        cells[name] = (master, connections)
    if not cells:
        raise Failure(f"no cells read from {path}")
    return inputs, cells


def drivers_of(cells):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (SEQUENTIAL.match(master) is None and pin == "Y"):
                if net in drivers:
                    raise Failure(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--registers", required=True, nargs="+",
                        help="register names or patterns whose D cones are copied")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, cells = read_netlist(args.netlist, args.module)
    drivers = drivers_of(cells)

    targets = sorted(name for name in cells
                     if any(matches(name, pattern) for pattern in args.registers))
    for pattern in args.registers:
        if not any(matches(name, pattern) for name in targets):
            raise Failure(f"no register of the netlist matches {pattern}")
    for name in targets:
        if not cells[name][0].startswith("DFF"):
            raise Failure(f"{name} is a {cells[name][0]}, not a plain flop")

    copied = {}
    leaves = {}
    stack = [cells[name][1]["D"] for name in targets]
    while stack:
        net = stack.pop()
        if net in leaves or any(net == out for out in copied.values()):
            continue
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if re.fullmatch(r"\d+'[hb][01]", net):
            raise Failure(f"constant {net} in a cone")
        if net not in drivers:
            raise Failure(f"net {net} has no driver")
        cell, pin = drivers[net]
        master, connections = cells[cell]
        if SEQUENTIAL.match(master):
            leaves[net] = ("pin", cell, pin)
            continue
        copied[cell] = net
        for input_pin, input_net in connections.items():
            if input_pin != pin:
                stack.append(input_net)

    # cells of the cones, renamed, with their nets renamed where internal
    internal = set(copied.values())
    renamed = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(sorted(internal))}
    lines = []
    lines.append("set eco_targets {")
    for name in targets:
        master, connections = cells[name]
        outputs = {pin: net for pin, net in connections.items() if pin != "D"}
        lines.append(f"  {{{{{name}}} {master} {{{renamed.get(connections['D'], connections['D'])}}}"
                     f" {{{{{connections['CLK']}}}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, cell in enumerate(sorted(copied)):
        master, connections = cells[cell]
        pins = " ".join(f"{pin} {{{renamed.get(net, net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{args.prefix}_cell_{index} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            lines.append(f"  {{{{{net}}} port {{{leaf[1]}}}}}")
        else:
            lines.append(f"  {{{{{net}}} pin {{{leaf[1]}}} {leaf[2]}}}")
    lines.append("}")

    # a new register's outputs may feed only the copied cones
    target_outputs = {}
    for name in targets:
        for pin, net in cells[name][1].items():
            if pin == "QN":
                target_outputs[net] = name
    loads = {}
    for cell, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net in target_outputs and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(cell)
    lines.append("set eco_output_loads {")
    for net, name in sorted(target_outputs.items()):
        outside = sorted(cell for cell in loads.get(net, []) if cell not in copied and cell not in targets)
        lines.append(f"  {{{{{name}}} {len(outside)}}}")
    lines.append("}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cone: {len(targets)} registers, {len(copied)} cells, {len(leaves)} boundary nets")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"cone: {error}", file=sys.stderr)
        sys.exit(1)
