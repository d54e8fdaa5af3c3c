#!/usr/bin/env python3
"""Prove from the final netlists that scan_en at 0 keeps every scan input out
of the functional data path."""

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path


class ProofError(Exception):
    pass


# liberty

LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)'
    r'|^\s*(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_test_pin)'
    r'\s*:\s*"?([^";]*)"?\s*;',
    re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                name = argument.strip().strip('"')
                cell = None
                if name in wanted and name not in cells:
                    cell = {"pins": {}, "ff": None, "sequential": False, "icg": False}
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = cell["pins"].setdefault(argument.strip().strip('"'), {})
            elif group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
                if group == "ff":
                    cell["ff"] = {}
                pin = None
            elif key in ("next_state", "clocked_on") and cell["ff"] is not None and pin is None:
                cell["ff"][key] = value.strip()
            elif key == "clock_gating_integrated_cell":
                cell["icg"] = True
            elif key in ("direction", "function", "clock_gate_test_pin") and pin is not None:
                pin[key] = value.strip()
    return cells


# boolean functions in three values: 0, 1 and None for unknown

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise ProofError(f"unbalanced parentheses in function {text!r}")
        elif kind in ("name", "const"):
            node = (kind, value)
        else:
            raise ProofError(f"unparsed function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ProofError(f"unparsed function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "name":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# structural verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", int(number))
        else:
            yield ("op", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []


def read_verilog(paths):
    modules = {}
    for path in paths:
        tokens = list(tokens_of(path))
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise ProofError(f"{path}: unexpected end of file")
            token = tokens[position]
            position += 1
            if expected and token[1] != expected:
                raise ProofError(f"{path}: expected {expected!r}, found {token[1]!r}")
            return token

        def net_reference():
            kind, name = take()
            if kind != "name":
                raise ProofError(f"{path}: expected a net name, found {name!r}")
            if position < len(tokens) and tokens[position] == ("op", "["):
                take("[")
                index = take()[1]
                if tokens[position] == ("op", ":"):
                    raise ProofError(f"{path}: part select of {name} is not supported")
                take("]")
                return f"{name}[{index}]"
            return name

        while position < len(tokens):
            kind, word = take()
            if word != "module":
                raise ProofError(f"{path}: expected a module, found {word!r}")
            module = Module(take()[1])
            modules[module.name] = module
            if tokens[position] == ("op", "("):
                take("(")
                while tokens[position] != ("op", ")"):
                    kind, name = take()
                    if kind == "name":
                        module.ports.append(name)
                take(")")
            take(";")
            while True:
                kind, word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if tokens[position] == ("op", "["):
                        take("[")
                        high = take()[1]
                        take(":")
                        low = take()[1]
                        take("]")
                        width = (high, low)
                    while True:
                        name = take()[1]
                        if word != "wire":
                            module.direction[name] = word
                        if width:
                            module.ranges[name] = width
                        if take()[1] == ";":
                            break
                    continue
                if word == "assign":
                    raise ProofError(f"{path}: assign statements are not supported")
                cell, instance = word, take()[1]
                take("(")
                connections = {}
                while tokens[position] != ("op", ")"):
                    take(".")
                    pin = take()[1]
                    take("(")
                    nets = []
                    if tokens[position] == ("op", "{"):
                        take("{")
                        while True:
                            nets.append(net_reference())
                            if take()[1] == "}":
                                break
                    elif tokens[position] != ("op", ")"):
                        nets.append(net_reference())
                    take(")")
                    connections[pin] = nets
                    if tokens[position] == ("op", ","):
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, connections))
    return modules


def bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    """Leaf cells with their pins on flat nets, and the nets of the top's ports."""
    nets = Nets()
    leaves = []

    def expand(module, prefix, scope):
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                for pin, connected in connections.items():
                    if pin not in child.direction:
                        raise ProofError(f"{path}: {cell} has no port {pin}")
                    inner = bits(child, pin)
                    outer = [scope(net) for net in connected]
                    if len(outer) == 1 and len(inner) > 1 and connected[0] in module.ranges:
                        outer = [scope(net) for net in bits(module, connected[0])]
                    if outer and len(outer) != len(inner):
                        raise ProofError(f"{path}: {pin} has {len(inner)} bits and {len(outer)} nets")
                    for inside, outside in zip(inner, outer):
                        nets.union(outside, f"{path}/{inside}")
                expand(child, path + "/", lambda net, path=path: f"{path}/{net}")
            else:
                pins = {}
                for pin, connected in connections.items():
                    if len(connected) == 1:
                        pins[pin] = scope(connected[0])
                    for offset, net in enumerate(connected if len(connected) > 1 else []):
                        pins[f"{pin}[{len(connected) - 1 - offset}]"] = scope(net)
                leaves.append((cell, path, pins))

    if top not in modules:
        raise ProofError(f"module {top} is in none of the netlists")
    expand(modules[top], "", lambda net: net)
    leaves = [(cell, path, {pin: nets.find(net) for pin, net in pins.items()}) for cell, path, pins in leaves]
    ports = {}
    for port in modules[top].ports:
        for bit in bits(modules[top], port):
            ports[bit] = (modules[top].direction.get(port), nets.find(bit))
    return leaves, ports


# the proof

def scan_pins(name, cell):
    """Check that SE at 0 takes SI out of the next state and return (SE, SI)."""
    ff = cell["ff"]
    if "SE" not in cell["pins"] or "SI" not in cell["pins"] or not ff or "next_state" not in ff:
        raise ProofError(f"{name} has no SE and SI pins on a flip-flop with a next state")
    tree = parse_function(ff["next_state"])
    inputs = sorted(names_in(tree))
    if "SE" not in inputs or "SI" not in inputs:
        raise ProofError(f"{name}: next state {ff['next_state']!r} does not use SE and SI")
    others = [pin for pin in inputs if pin not in ("SE", "SI")]
    si_seen = False
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values))
        low = [evaluate(tree, {**assignment, "SE": 0, "SI": si}) for si in (0, 1)]
        high = [evaluate(tree, {**assignment, "SE": 1, "SI": si}) for si in (0, 1)]
        if low[0] != low[1]:
            raise ProofError(f"{name}: with SE at 0 the next state still depends on SI ({assignment})")
        si_seen |= high[0] != high[1]
    if not si_seen:
        raise ProofError(f"{name}: SI never reaches the next state, so SE and SI are not a scan mux")
    return "SE", "SI"


def prove(args):
    modules = read_verilog([args.top_netlist, args.partition_netlist])
    leaves, ports = flatten(modules, args.top)
    used = {cell for cell, _, _ in leaves}
    library = read_liberty(args.liberty, used)
    missing = sorted(used - set(library))
    if missing:
        raise ProofError(f"{len(missing)} cells have no Liberty view: {' '.join(missing[:10])}")

    functions = {}
    for name in used:
        cell = library[name]
        for pin, info in cell["pins"].items():
            if info.get("direction") == "output" and "function" in info and not cell["sequential"]:
                functions[(name, pin)] = parse_function(info["function"])

    enable = ports.get(args.scan_enable)
    if enable is None or enable[0] != "input":
        raise ProofError(f"{args.top} has no input port {args.scan_enable}")
    scan_inputs = {port: net for port, (direction, net) in ports.items()
                   if direction == "input" and re.fullmatch(rf"{re.escape(args.scan_in)}(\[\d+\])?", port)}
    if not scan_inputs:
        raise ProofError(f"{args.top} has no input port {args.scan_in}")

    drivers = {}
    loads = defaultdict(list)
    for index, (cell, path, pins) in enumerate(leaves):
        for pin, net in pins.items():
            info = library[cell]["pins"].get(pin) or library[cell]["pins"].get(pin.split("[")[0], {})
            direction = info.get("direction")
            if direction is None:
                raise ProofError(f"{path}: {cell} has no pin {pin} in its Liberty view")
            if direction == "output":
                if net in drivers:
                    raise ProofError(f"net {net} has two drivers")
                drivers[net] = (index, pin)
            else:
                loads[net].append((index, pin))

    def propagate(level):
        value = {enable[1]: level}
        queue = list(range(len(leaves)))
        while queue:
            index = queue.pop()
            cell, path, pins = leaves[index]
            inputs = {pin: value.get(net) for pin, net in pins.items()}
            for pin, net in pins.items():
                tree = functions.get((cell, pin))
                if tree is None or net in value:
                    continue
                result = evaluate(tree, inputs)
                if result is not None:
                    value[net] = result
                    queue += [load for load, _ in loads[net]]
        return value

    lines = []
    failures = []
    scan_cells = {}
    for name in used:
        cell = library[name]
        if cell["ff"] is not None and "SI" in cell["pins"]:
            scan_cells[name] = scan_pins(name, cell)
    plain = sorted(name for name in used if library[name]["ff"] is not None and name not in scan_cells)
    flops = [(cell, path, pins) for cell, path, pins in leaves if cell in scan_cells]
    gates = [(cell, path, pins) for cell, path, pins in leaves if library[cell]["icg"]]
    lines.append(f"scan_cells {' '.join(sorted(scan_cells))}")
    if plain:
        lines.append(f"flip-flop cells without scan {' '.join(plain)}")
    if not flops:
        failures.append("no scan flip-flop found")

    # Every scan enable and clock gate test pin takes the port's value at 0
    # and at 1 while every other input is unknown, so each follows scan_en
    # alone. Only the value 0 matters for func; the value 1 shows that the
    # pin is reached from the port rather than tied.
    for level in (0, 1):
        value = propagate(level)
        states = defaultdict(int)
        for cell, path, pins in flops:
            se_pin, _ = scan_cells[cell]
            state = value.get(pins[se_pin]) if se_pin in pins else "open"
            states[state] += 1
            if state != level:
                failures.append(f"with {args.scan_enable} at {level} scan flip-flop {path} has {se_pin} at "
                                f"{'unknown' if state is None else state}")
        lines.append(f"{args.scan_enable} {level} scan_flops {len(flops)} se_0 {states[0]} se_1 {states[1]} "
                     f"se_unknown {states[None]} se_open {states['open']}")
        following = 0
        for cell, path, pins in gates:
            tests = [pin for pin, info in library[cell]["pins"].items() if info.get("clock_gate_test_pin") == "true"]
            if len(tests) != 1:
                failures.append(f"clock gate {path} ({cell}) has {len(tests)} test pins")
                continue
            state = value.get(pins.get(tests[0]))
            if state == level:
                following += 1
            else:
                failures.append(f"with {args.scan_enable} at {level} clock gate {path} has {tests[0]} at "
                                f"{'unknown' if state is None else state}")
        lines.append(f"{args.scan_enable} {level} clock_gates {len(gates)} test_pin_{level} {following}")

    # scan inputs reach scan data pins only, through buffers
    buffers = {}
    for name in used:
        cell = library[name]
        outputs = [(pin, functions.get((name, pin))) for pin, info in cell["pins"].items()
                   if info.get("direction") == "output"]
        inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0][1] == ("name", inputs[0]):
            buffers[name] = outputs[0][0]
    for port, net in sorted(scan_inputs.items()):
        reached = []
        stages = 0
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for other, (direction, port_net) in ports.items():
                if port_net == current and direction == "output":
                    failures.append(f"{port} reaches output port {other}")
            for index, pin in loads[current]:
                cell, path, pins = leaves[index]
                if cell in buffers:
                    stages += 1
                    frontier.append(pins[buffers[cell]])
                elif cell in scan_cells and pin == scan_cells[cell][1]:
                    reached.append(f"{path}/{pin}")
                else:
                    failures.append(f"{port} reaches {path}/{pin} ({cell}), which is not a scan data input")
        if not reached:
            failures.append(f"{port} reaches no scan data input")
        lines.append(f"scan_in {port} buffers {stages} si_pins {len(reached)} {' '.join(reached[:4])}")

    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--partition-netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--top", default="vrf_top")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        for path in [args.top_netlist, args.partition_netlist] + args.liberty:
            if not path.is_file() or path.stat().st_size == 0:
                raise ProofError(f"{path} is missing or empty")
        lines, failures = prove(args)
    except (ProofError, OSError) as error:
        failures, lines = [f"could not be proven: {error}"], []

    header = [f"input top_netlist {args.top_netlist}", f"input partition_netlist {args.partition_netlist}"]
    header += [f"input liberty {path}" for path in args.liberty]
    verdict = [f"FAIL: {len(failures)} findings"] + [f"  {failure}" for failure in failures[:50]] \
        if failures else ["PASS: with scan_en at 0 every scan flip-flop takes D, and every scan input "
                          "reaches scan data inputs only"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(header + lines + [""] + verdict) + "\n")
    print("\n".join(lines + verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
