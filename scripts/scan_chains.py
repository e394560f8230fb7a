#!/usr/bin/env python3
"""Traces the scan chains of a stitched gate-level netlist and writes their lengths for the shift simulation."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__(sdf|sedf)\w+")

TOKEN = re.compile(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


# netlist reading

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def expression(words, position, ranges):
    """Reads one connection expression; returns its bits, most significant first."""
    word = words[position]
    if word == "{":
        result = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(words, position, ranges)
            result += part
        return result, position + 1
    if "'" in word:
        width, value = word.split("'")
        digits = value[1:].replace("_", "")
        width = int(width) if width else 32
        number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()]) if not re.search("[xXzZ]", digits) else 0
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = word[1:] if word.startswith("\\") else word
    if words[position + 1] == "[" and not word.startswith("\\"):
        high = int(words[position + 2])
        if words[position + 3] == ":":
            low = int(words[position + 4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 6
        return [f"{name}[{high}]"], position + 4
    return bits(name, ranges), position + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        module = None
        while position < len(words):
            word = words[position]
            if word == "module":
                module = Module(words[position + 1])
                modules[module.name] = module
                position = words.index(";", position) + 1
            elif word == "endmodule":
                module = None
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                declared = words[position + 1:end]
                span = None
                if declared and declared[0] == "[":
                    span = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in (w.lstrip("\\") for w in declared if w != ","):
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports.append(name)
                        module.directions[name] = word
                position = end + 1
            elif word == "assign":
                end = words.index(";", position)
                equal = words.index("=", position)
                left, _ = expression(words, position + 1, module.ranges)
                right, _ = expression(words, equal + 1, module.ranges)
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"A": [source], "X": [target]}))
                position = end + 1
            elif module is not None and re.match(r"[A-Za-z_\\]", word):
                master = word
                position += 1
                if words[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        if depth == 0:
                            break
                    position += 1
                name = words[position].lstrip("\\")
                position += 2
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        if words[position + 3] == ")":
                            position += 4
                            continue
                        pins[pin], position = expression(words, position + 3, module.ranges)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, pins))
                position = words.index(";", position) + 1
            else:
                position += 1
    return modules


# buffers and inverters of the cell library

BRACE = re.compile(r"[{}]")


def block_end(text, start):
    """Returns the position after the brace that closes the block opened just before start."""
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise SystemExit("FAIL  unbalanced braces in the Liberty file")


def pass_cells(paths):
    """Cells with one input and one output that is the input or its complement:
    {cell: (input pin, output pin, inverting)}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[cell.end():block_end(text, cell.end())]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1).replace(" ", "") if function else None
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            (output, function), = outputs.items()
            while function and function.startswith("(") and function.endswith(")"):
                function = function[1:-1]
            name = inputs[0]
            if function == name:
                cells[cell.group(1)] = (name, output, False)
            elif function in (f"!{name}", f"!({name})", f"{name}'"):
                cells[cell.group(1)] = (name, output, True)
        if not cells:
            raise SystemExit(f"FAIL  no buffer or inverter in {path}")
    return cells


# chain tracing

class Tracer:
    def __init__(self, modules, passing):
        self.modules = modules
        self.passing = passing
        self.cache = {}

    def index(self, module):
        loads, drivers = {}, {}
        for master, name, pins in module.instances:
            for pin, connection in pins.items():
                child = self.modules.get(master)
                if child:
                    direction = child.directions.get(pin)
                    for bit, net in zip(bits(pin, child.ranges), connection):
                        if direction == "input":
                            loads.setdefault(net, []).append((master, name, bit))
                        else:
                            drivers[(name, bit)] = net
                else:
                    for net in connection:
                        loads.setdefault(net, []).append((master, name, pin))
                        drivers[(name, pin)] = net
        return loads, drivers

    def next_links(self, loads, drivers, outputs, net, parity, seen):
        found = [("port", net, parity)] if net in outputs else []
        for master, name, pin in loads.get(net, []):
            if name in seen:
                continue
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", master, name, parity))
            elif master in self.modules and pin.startswith("scan_in["):
                found.append(("block", master, name, parity, pin))
            elif master == "assign" and pin == "A":
                seen.add(name)
                found += self.next_links(loads, drivers, outputs, drivers[(name, "X")], parity, seen)
            elif master in self.passing and pin == self.passing[master][0]:
                _, output, inverting = self.passing[master]
                seen.add(name)
                found += self.next_links(loads, drivers, outputs, drivers.get((name, output)), parity ^ inverting, seen)
        return found

    def trace(self, module_name):
        """Returns {scan_in bit: (scan_out bit or None, flops, parities, note, parity at the end)}. A flop is
        named by its instance path below the module, as the stitchers write it (u_sector0/name)."""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        loads, drivers = self.index(module)
        chains = {}
        inputs = [b for p in module.ports if p == "scan_in" for b in bits(p, module.ranges)]
        outputs = {b for p in module.ports if p == "scan_out" for b in bits(p, module.ranges)}
        for scan_in in sorted(inputs, key=lambda b: int(re.search(r"\d+", b).group())):
            net, parity, flops, parities, seen = scan_in, 0, [], [], set()
            result = None
            while result is None:
                links = self.next_links(loads, drivers, outputs, net, parity, seen)
                if len(links) != 1:
                    result = (None, f"{len(links)} scan loads after {len(flops)} flops")
                elif links[0][0] == "port":
                    result = (links[0][1], "")
                    parity = links[0][2]
                elif links[0][0] == "flop":
                    _, master, name, parity = links[0]
                    seen.add(name)
                    flops.append(name)
                    parities.append(parity)
                    net = drivers.get((name, "Q"))
                    if net is None:
                        net, parity = drivers.get((name, "Q_N")), parity ^ 1
                else:
                    _, master, name, parity, pin = links[0]
                    inner = self.trace(master)[pin]
                    if inner[0] is None:
                        result = (None, f"inside {name}: {inner[3]}")
                        break
                    seen.add(f"{name}/{pin}")
                    flops += [f"{name}/{flop}" for flop in inner[1]]
                    parities += [parity ^ p for p in inner[2]]
                    parity ^= inner[4]
                    net = drivers.get((name, inner[0]))
            end, note = result
            chains[scan_in] = (end, flops, parities, note, parity)
        self.cache[module_name] = chains
        return chains


# chain file of the stitcher: "chain K scan_in[K] scan_out[K] LENGTH", then one flop a line

def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = chains.setdefault(words[2], [])
            elif words and current is not None:
                current.append(words[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain-file", help="the stitcher's chain order, compared flop by flop")
    parser.add_argument("--liberty", action="append", required=True,
                        help="cell library; its buffers and inverters pass a scan bit on")
    parser.add_argument("--out", required=True, help="SystemVerilog header for the shift bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise SystemExit(f"FAIL  module {args.top} is not in the netlists")
    chains = Tracer(modules, pass_cells(args.liberty)).trace(args.top)
    if not chains:
        raise SystemExit(f"FAIL  {args.top} has no scan_in port")
    expected = read_chain_file(args.chain_file) if args.chain_file else {}

    failed = 0
    lengths, inverted, loads = [], [], []
    for scan_in, (end, flops, parities, note, parity) in chains.items():
        want = scan_in.replace("scan_in", "scan_out")
        ok = end == want
        text = f"{scan_in} -> {end}, {len(flops)} flops" if end else f"{scan_in}: {note}"
        if expected:
            listed = expected.get(scan_in, [])
            ok = ok and listed == flops
            if listed != flops:
                text += f", the chain file lists {len(listed)} flops in another order" if len(listed) == len(flops) \
                    else f", the chain file lists {len(listed)}"
        print(("pass  " if ok else "FAIL  ") + "chain " + text)
        failed += not ok
        # The bench expects the chain file's length where there is one, so that
        # it shows a fault of the stitching on its own as well.
        length = len(expected[scan_in]) if scan_in in expected else len(flops)
        lengths.append(length)
        inverted.append(parity if end else 0)
        loads.append(((parities if end else []) + [0] * length)[:length])

    for scan_in in sorted(set(expected) - set(chains)):
        print(f"FAIL  chain {scan_in} of the chain file is not a scan input of {args.top}")
        failed += 1

    # Bits to shift in so that every flop ends up holding a one
    longest = max(lengths + [1])
    ones = []
    for length, parities in zip(lengths, loads):
        value = 0
        for cycle in range(longest):
            position = longest - 1 - cycle
            if position < length:
                value |= (1 ^ parities[position]) << cycle
        ones.append(value)

    with open(args.out, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {' '.join(args.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam bit [LONGEST-1:0] LOAD_ONES [CHAINS] = '{{"
                     + ", ".join(f"{longest}'h{value:x}" for value in ones) + "};\n")
    print(f"scan_chains: {len(lengths)} chains, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
