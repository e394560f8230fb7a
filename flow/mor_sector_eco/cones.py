#!/usr/bin/env python3
"""Finds the registers whose next state differs between the routed netlist
and a newly synthesized one, and writes the new fan-in cones of those
registers as a patch for the routed database.

Both netlists are cut at register outputs, clock gates and ports, and every
register input, clock gate enable and output port is simulated on random
words of the cut points. Register and port names match between the two;
gate and net names do not, so a cone is copied whole, down to register
outputs and ports."""

import argparse
import fnmatch
import random
import re
import sys

WIDTH = 4096
ROUNDS = 4


# Liberty

def liberty_cells(path):
    """Pins, directions, clock marks and functions of each cell, and whether
    it holds state. Only a cell's own pins count; the test_cell view inside a
    scan flop is skipped."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group_open = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            opened = group_open.match(line)
            if opened:
                kind = opened.group(1)
                name = opened.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                inside = stack[1:]
                if inside == ["cell"]:
                    cell = {"pins": {}, "state": False}
                    cells[name] = cell
                elif inside == ["cell", "pin"]:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][name] = pin
                elif inside[:1] == ["cell"] and len(inside) == 2 and kind in ("ff", "latch", "statetable"):
                    cell["state"] = True
            else:
                for _ in range(line.count("{")):
                    stack.append("")
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.group(1), found.group(2).strip()
                    if stack[1:] == ["cell"] and key == "clock_gating_integrated_cell":
                        cell["state"] = True
                    if stack[1:] == ["cell", "pin"]:
                        if key in ("direction", "function"):
                            pin[key] = value
                        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                            pin["clock"] = True
            for _ in range(line.count("}")):
                kind = stack.pop()
                if kind == "pin" and len(stack) == 2:
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = None
    return cells


def compile_function(text):
    """Turns a Liberty function into a Python expression over the dict v,
    with ~ taken within the mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expression():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unread function text in {text}")
    return result


# Verilog

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(declaration):
    """Bit names of a port or wire declaration body, such as '[3:0] a, b'."""
    found = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
    names = found.group(3) if found else declaration
    result = []
    for name in names.split(","):
        name = unescape(name)
        if not name:
            continue
        if found:
            high, low = int(found.group(1)), int(found.group(2))
            step = -1 if high >= low else 1
            result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            result.append(name)
    return result


def read_netlist(path, top):
    """Ports and cell instances of one flat module."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"cones: no module {top} in {path}")
    inputs, outputs, instances = [], [], {}
    aliases = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        head = statement.split(None, 1)
        keyword = head[0]
        if keyword in ("input", "output"):
            (inputs if keyword == "input" else outputs).extend(bits(head[1]))
        elif keyword in ("wire", "inout"):
            if keyword == "inout":
                raise SystemExit(f"cones: inout ports are not handled ({statement[:60]})")
        elif keyword == "assign":
            left, right = (part.strip() for part in head[1].split("=", 1))
            if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                aliases[unescape(left)] = "const1" if right.endswith("1") else "const0"
            else:
                aliases[unescape(left)] = unescape(right)
        else:
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise SystemExit(f"cones: unread statement in {path}: {statement[:80]}")
            master, name, body = found.groups()
            if master.startswith("module") or master in ("endmodule",):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = unescape(net)
                if net:
                    pins[pin] = net
            instances[unescape(name)] = (master, pins)
    return inputs, outputs, instances, aliases


class Design:
    """One netlist, cut at sequential cells and ports."""

    def __init__(self, path, top, cells):
        self.inputs, self.outputs, self.instances, aliases = read_netlist(path, top)
        self.cells = cells
        self.driver = {}
        self.order = []

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        for name, (master, pins) in list(self.instances.items()):
            if not pins:
                del self.instances[name]
                continue
            if master not in cells:
                raise SystemExit(f"cones: {name} is a {master}, which the Liberty lacks")
            for pin in list(pins):
                pins[pin] = resolve(pins[pin])
            for pin, net in pins.items():
                if pin not in cells[master]["pins"]:
                    raise SystemExit(f"cones: {master} has no pin {pin} ({name})")
                if cells[master]["pins"][pin]["direction"] == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has several drivers")
                    self.driver[net] = (name, pin)
        self.output_nets = {port: resolve(port) for port in self.outputs}

    def is_state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    def simulate(self, leaf_value):
        """Value of every net, from the words that leaf_value gives for a
        sequential output (instance, pin) or an input port."""
        values = {"const0": 0, "const1": MASK}
        for port in self.inputs:
            values[port] = leaf_value(("port", port))
        evaluated = set()

        def net_value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit(f"cones: net {current} has no driver")
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                cell = self.cells[master]
                if cell["state"]:
                    values[current] = leaf_value(("cell", name, pin))
                    stack.pop()
                    continue
                waiting = [pins[input_pin] for input_pin, port in cell["pins"].items()
                           if port["direction"] == "input" and input_pin in pins and pins[input_pin] not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                if name not in evaluated:
                    evaluated.add(name)
                    inputs = {input_pin: values[pins[input_pin]] for input_pin, port in cell["pins"].items()
                              if port["direction"] == "input" and input_pin in pins}
                    for output_pin, port in cell["pins"].items():
                        if port["direction"] != "output" or output_pin not in pins:
                            continue
                        if not port["function"]:
                            raise SystemExit(f"cones: {master}/{output_pin} has no function")
                        values[pins[output_pin]] = FUNCTIONS[port["function"]](inputs)
                stack.pop()
            return values[net]

        return net_value

    def cone(self, net):
        """Combinational instances behind a net, up to sequential cells and
        ports, in an order where every driver comes before its loads."""
        order, seen = [], set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if self.is_state(name):
                continue
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            master, pins = self.instances[name]
            for pin, port in self.cells[master]["pins"].items():
                if port["direction"] == "input" and pin in pins:
                    stack.append((pins[pin], False))
        return order


MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


def prepare_functions(cells):
    for cell in cells.values():
        for pin in cell["pins"].values():
            text = pin["function"]
            if text and text not in FUNCTIONS:
                FUNCTIONS[text] = eval(f"lambda v, M={MASK}: {compile_function(text)}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="newly synthesized netlist")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip", action="append", default=[], help="output ports left out (glob)")
    parser.add_argument("--expect", help="glob that the changed endpoints must match, every one")
    parser.add_argument("--expect-count", type=int)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    prepare_functions(cells)
    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if int(value) else 0

    # cut points and their random words, the same in both netlists
    missing = [port for port in new.inputs if port not in old.inputs]
    missing += [f"{name} ({new.instances[name][0]})" for name in new.instances
                if new.is_state(name) and name not in old.instances]
    if missing:
        raise SystemExit(f"cones: the new netlist has cut points that the routed one lacks: {missing[:10]}")

    # endpoints: every input of a sequential cell of the new netlist but its
    # clock, and every output port
    endpoints = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_state(name):
            continue
        for pin, port in sorted(cells[master]["pins"].items()):
            if port["direction"] == "input" and pin in pins and not port["clock"]:
                old_master, old_pins = old.instances[name]
                if pin not in old_pins:
                    raise SystemExit(f"cones: {name}/{pin} is not connected in the routed netlist")
                endpoints.append(("pin", name, pin))
    for port in new.outputs:
        if not matches(port, args.skip):
            endpoints.append(("port", port))

    differing = {endpoint: 0 for endpoint in endpoints}
    generator = random.Random(1)
    for _ in range(ROUNDS):
        words = {}

        def leaf_value(key):
            if key[0] == "port" and key[1] in held:
                return held[key[1]]
            # a register's two outputs are complements of one state
            base = key if key[0] == "port" else ("cell", key[1])
            if base not in words:
                words[base] = generator.getrandbits(WIDTH)
            if key[0] == "cell":
                function = None
                for design in (new, old):
                    if key[1] in design.instances:
                        function = cells[design.instances[key[1]][0]]["pins"][key[2]]["function"] or ""
                        break
                if function.replace(" ", "") in ("IQ_N", "IQN", "!IQ"):
                    return MASK ^ words[base]
            return words[base]

        old_value = old.simulate(leaf_value)
        new_value = new.simulate(leaf_value)
        for endpoint in endpoints:
            if endpoint[0] == "pin":
                _, name, pin = endpoint
                a = old_value(old.instances[name][1][pin])
                b = new_value(new.instances[name][1][pin])
            else:
                a = old_value(old.output_nets[endpoint[1]])
                b = new_value(new.output_nets[endpoint[1]])
            differing[endpoint] += bin(a ^ b).count("1")

    changed = [endpoint for endpoint in endpoints if differing[endpoint]]
    vectors = WIDTH * ROUNDS

    # the new cones, cut at registers, clock gates and ports
    gates = []
    seen = set()
    for endpoint in changed:
        if endpoint[0] != "pin":
            continue
        _, name, pin = endpoint
        for gate in new.cone(new.instances[name][1][pin]):
            if gate not in seen:
                seen.add(gate)
                gates.append(gate)

    def net_reference(net):
        if net in ("const0", "const1"):
            return net
        if net in new.driver:
            name, pin = new.driver[net]
            if new.is_state(name):
                return f"cell:{name}:{pin}"
            return f"new:{net}"
        if net in new.inputs:
            return f"port:{net}"
        raise SystemExit(f"cones: net {net} of the new cone has no driver")

    with open(args.patch, "w") as out:
        out.write(f"# {len(changed)} changed endpoints, {len(gates)} gates\n")
        for gate in gates:
            master, pins = new.instances[gate]
            connections = " ".join(f"{pin} {net_reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"gate {gate} {master} {connections}\n")
        for endpoint in changed:
            if endpoint[0] == "pin":
                _, name, pin = endpoint
                out.write(f"endpoint {name} {pin} {net_reference(new.instances[name][1][pin])}\n")
            else:
                out.write(f"port {endpoint[1]} {net_reference(new.output_nets[endpoint[1]])}\n")

    kinds = {}
    for gate in gates:
        kinds[new.instances[gate][0]] = kinds.get(new.instances[gate][0], 0) + 1
    with open(args.report, "w") as out:
        out.write(f"endpoints compared {len(endpoints)} on {vectors} random vectors\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for endpoint in changed:
            out.write(f"  {'/'.join(endpoint[1:])} differs on {differing[endpoint]} vectors\n")
        out.write(f"new cone gates {len(gates)}\n")
        for master in sorted(kinds):
            out.write(f"  {master} {kinds[master]}\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())

    # The change must land where the plan puts it and nowhere else.
    if args.expect is not None:
        stray = [endpoint for endpoint in changed
                 if endpoint[0] != "pin" or not fnmatch.fnmatchcase(endpoint[1], args.expect)]
        if stray:
            raise SystemExit(f"cones: changed endpoints outside {args.expect}: {stray[:10]}")
    if args.expect_count is not None and len(changed) != args.expect_count:
        raise SystemExit(f"cones: {len(changed)} changed endpoints, {args.expect_count} expected")


if __name__ == "__main__":
    main()
