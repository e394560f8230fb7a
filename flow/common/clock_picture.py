#!/usr/bin/env python3
"""Picture of a routed level's clock trees, free-running and gated."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402
import spare_survey  # noqa: E402

CLOCK_PORTS = ("clk", "cfg_clk")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkinv|inv|clkinvlp|bufinv|clkdlybuf4s\d+)_\d+$")

# layer, colour, size in pixels (of a mark, or the width of a line) and
# the colour's name in the legend
KINDS = {
    "outline": (1, 0x808080, 2, "grey"),
    "macro": (2, 0xd4d4d4, 0, "grey"),
    "free flop": (3, 0x9cc3ee, 2, "light blue"),
    "gated flop": (4, 0xf5c48a, 2, "light orange"),
    "other flop": (5, 0x000000, 3, "black"),
    "gated line": (6, 0xc8802e, 1, "brown"),
    "free line": (7, 0x1f4e9c, 2, "blue"),
    "gated buffer": (8, 0xa04c00, 3, "brown"),
    "clock buffer": (9, 0x0a2a8a, 5, "dark blue"),
    "macro pin": (10, 0x1a9a3a, 6, "green"),
    "gate": (11, 0xe01010, 9, "red"),
}
LEGEND = ("outline and macros {macro}, free-running flip-flops {free flop}, gated flip-flops {gated flop}, "
          "clock buffers {clock buffer}, clock gates {gate}, buffers below gates {gated buffer}, "
          "macro clock pins {macro pin}, flip-flops on no traced clock {other flop}. Each buffer, gate and "
          "macro pin has a line to its net's driver, {free line} on the free-running tree and {gated line} "
          "below a gate.")


class Network:
    """The clock trees of one level, as read from its DEF nets."""

    def __init__(self, def_path, lef_paths, liberty_path):
        _, self.macros = spare_reach.read_lef(lef_paths)
        self.cells = spare_reach.read_liberty(liberty_path)["cells"]
        design = spare_reach.read_def(def_path, self.macros)
        self.pin_centres = spare_survey.read_pin_shapes(lef_paths)
        self.design = design["design"]
        self.die = tuple(value / design["scale"] for value in design["die"])
        self.components = design["components"]
        self.nets = design["nets"]
        self.ports = design["pins"]
        self.pin_net = {(inst, pin): net for net, connections in self.nets.items()
                        for inst, pin in connections if inst != "PIN"}

        self.marks = {kind: [] for kind in KINDS}
        self.lines = {"free line": [], "gated line": []}
        self.flop_tree = {}
        self.seen = set()

    def place(self, inst, pin=None):
        component = self.components[inst]
        if component.x is None:
            raise spare_reach.ReadError(f"{inst} is not placed")
        if pin is None or component.master in self.cells:
            return component.centre
        return spare_survey.pin_place(component, pin, self.pin_centres, self.macros)

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        master = self.components[inst].master
        cell = self.cells.get(master)
        if cell is not None:
            if pin not in cell.pins:
                raise spare_reach.ReadError(f"{master} has no pin {pin} ({inst}) in the Liberty")
            return cell.pins[pin]["direction"] == "output"
        return self.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net] if self.is_output(inst, pin)]
        if len(drivers) != 1:
            raise spare_reach.ReadError(f"clock net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        return None if inst == "PIN" else self.place(inst, pin)

    def trace(self, start, tree):
        """Walk one tree from its root net through buffers and inverters."""
        line_kind = tree + " line"
        buffer_kind = "clock buffer" if tree == "free" else "gated buffer"
        waiting = [start]
        while waiting:
            net = waiting.pop()
            if net in self.seen:
                continue
            self.seen.add(net)
            source = self.driver(net)
            for inst, pin in self.nets[net]:
                if inst == "PIN" or self.is_output(inst, pin):
                    continue
                master = self.components[inst].master
                cell = self.cells.get(master)
                if cell is None:
                    kind = "macro pin"
                elif GATE.match(master) and pin == "CLK":
                    kind = "gate"
                elif BUFFER.match(master):
                    kind = buffer_kind
                    waiting.extend(self.pin_net[(inst, output)] for output in cell.outputs()
                                   if (inst, output) in self.pin_net)
                elif cell.flop and pin == cell.clock:
                    self.flop_tree[inst] = tree
                    continue
                else:
                    continue
                spot = self.place(inst, pin if kind == "macro pin" else None)
                self.marks[kind].append(spot)
                if source is not None:
                    self.lines[line_kind].append((source, spot))

    def build(self):
        if "clk" not in self.nets:
            raise spare_reach.ReadError("the DEF has no clock net clk")
        for port in CLOCK_PORTS:
            if port in self.nets:
                self.trace(port, "free")

        gates = sorted(name for name, component in self.components.items() if GATE.match(component.master))
        for gate in gates:
            output = self.pin_net.get((gate, "GCLK"))
            if output is not None:
                self.trace(output, "gated")
        traced_gates = len(self.marks["gate"])
        if traced_gates != len(gates):
            raise spare_reach.ReadError(f"{len(gates) - traced_gates} of {len(gates)} clock gates are on no "
                                        f"traced clock net")

        for name, component in self.components.items():
            cell = self.cells.get(component.master)
            if cell is not None and cell.flop:
                tree = self.flop_tree.get(name)
                kind = {"free": "free flop", "gated": "gated flop"}.get(tree, "other flop")
                self.marks[kind].append(self.place(name))


def draw(network, width, png):
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell(network.design)
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in KINDS.items()}

    # marks are sized in pixels, so that they read the same at every width
    x0, y0, x1, y1 = network.die
    pixel = (x1 - x0) / width
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                   db.DPoint(x0, y1), db.DPoint(x0, y0)],
                                                  KINDS["outline"][2] * pixel))
    for component in network.components.values():
        if network.macros[component.master]["class"] == "BLOCK" and component.x is not None:
            top.shapes(layers["macro"]).insert(db.DBox(*component.box))
    for kind, spots in network.marks.items():
        half = KINDS[kind][2] * pixel / 2
        for x, y in spots:
            top.shapes(layers[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))
    for kind, pairs in network.lines.items():
        for (ax, ay), (bx, by) in pairs:
            top.shapes(layers[kind]).insert(db.DEdge(ax, ay, bx, by))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)

    # layers in the order of KINDS, the last drawn on top
    for kind, (number, colour, size, _) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = size if kind in network.lines else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    parser.add_argument("--gated", action="store_true", help="the level must have clock gates with flip-flops below")
    args = parser.parse_args()

    try:
        network = Network(args.def_path, args.lef, args.liberty)
        network.build()
    except spare_reach.ReadError as error:
        print(f"FAIL  clock picture of {args.def_path}: {error}")
        return 1

    counts = {kind: len(spots) for kind, spots in network.marks.items()}
    lines = sum(len(pairs) for pairs in network.lines.values())
    print(f"{network.design}: {counts['free flop']} free-running flip-flops, {counts['gated flop']} gated "
          f"flip-flops, {counts['other flop']} on no traced clock, {counts['clock buffer']} clock buffers, "
          f"{counts['gate']} clock gates, {counts['gated buffer']} buffers below gates, "
          f"{counts['macro pin']} macro clock pins, {lines} lines")
    print("legend: " + LEGEND.format(**{kind: legend for kind, (_, _, _, legend) in KINDS.items()}))

    required = ["clock buffer"]
    if args.gated:
        required += ["gate", "gated flop"]
    empty = [kind for kind in required if not counts[kind]]
    if empty:
        print(f"FAIL  clock picture of {network.design}: no {', no '.join(empty)}")
        return 1

    draw(network, args.width, args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
