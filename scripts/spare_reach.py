#!/usr/bin/env python3
"""Reach of every flip-flop of a routed level to its spare-cell clusters."""

import argparse
import math
import re
import sys
import time

# Transition limit at ss, and the clock slew at which a register's output
# transition is read from the tables
MAX_TRANSITION_NS = 0.75
CLOCK_TRANSITION_NS = 0.3
LIMIT_SHARE = 0.95

# 0.2 fF per um of route, with the route 1.25 times the half-perimeter
FF_PER_UM = 0.25

# The new pin on a register's net is the largest input of these kinds, or of
# any other kind of the four classes that a level's clusters hold.
NEW_PIN_CELLS = ("and2_2", "nand2_2", "or2_2", "nor2_2", "inv_2", "buf_4")

REQUIRED_CLUSTERS = 2

CELL_PREFIX = "sky130_fd_sc_hd__"
TIE_CELL = CELL_PREFIX + "conb_1"
SPARE_NAME = re.compile(r"^(spare\w*?_\d+)_\w+$")
GATE_CLASSES = {
    "and": re.compile(r"(and2|nand2)_\d+"),
    "or": re.compile(r"(or2|nor2)_\d+"),
    "inv": re.compile(r"inv_\d+"),
    "buf": re.compile(r"buf_4"),
}
RULE_CLASSES = ("and", "or", "inv", "buf")
INFO_CLASSES = ("and", "or", "inv")

DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS"}
SWAPPED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "LOCKED"}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF: sites, macro sizes, classes and pin directions

def read_lef(paths):
    sites, macros = {}, {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"LEF {path}: {error.strerror}")
        site = macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "END" and len(words) > 1:
                    if macro and pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro["name"]:
                        macro = pin = None
                    elif site and words[1] == site:
                        site = None
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macro["size"] = size
                    elif site:
                        sites[site] = size
                elif macro and key == "CLASS" and pin is None:
                    macro["class"] = words[1].rstrip(";")
                elif macro and key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif macro and pin and key in ("DIRECTION", "USE") and len(words) > 1:
                    macro["pins"][pin][key.lower()] = words[1].rstrip(";")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return sites, macros


# Liberty: the groups and attributes that the reach needs

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.clock = None
        self.pins = {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]


def liberty_numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").replace("\\", " ").split()]


def read_liberty(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"Liberty {path}: {error.strerror}")
    cells, templates = {}, {}
    units = {"cap_ff": None, "time_ns": None}
    stack = []
    cell = pin = arc = table = template = None
    pending = ""
    in_comment = False
    with handle:
        for raw in handle:
            line = raw.strip()
            if in_comment or "/*" in line:
                kept = []
                while line:
                    if in_comment:
                        end = line.find("*/")
                        if end < 0:
                            line = ""
                            break
                        line = line[end + 2:]
                        in_comment = False
                    else:
                        start = line.find("/*")
                        if start < 0:
                            kept.append(line)
                            break
                        kept.append(line[:start])
                        line = line[start + 2:]
                        in_comment = True
                line = " ".join(kept).strip()
            if pending:
                line = pending + " " + line
                pending = ""
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            if not line:
                continue

            if line.endswith("{"):
                head = line[:-1].strip()
                group, _, rest = head.partition("(")
                group = group.strip()
                argument = rest.rpartition(")")[0].replace('"', "").strip()
                depth = len(stack)
                stack.append(group)
                if depth == 1 and group == "lu_table_template":
                    template = templates.setdefault(argument, {})
                elif depth == 1 and group == "cell":
                    cell = cells[argument] = LibertyCell(argument)
                elif depth == 2 and cell and group in ("ff", "ff_bank"):
                    cell.flop = True
                elif depth == 2 and cell and group == "pin":
                    pin = {"direction": None, "capacitance": None, "arcs": []}
                    for name in argument.split(","):
                        cell.pins[name.strip()] = pin
                elif depth == 3 and pin is not None and group == "timing":
                    arc = {"related_pin": None, "timing_type": None, "rise_transition": None,
                           "fall_transition": None}
                    pin["arcs"].append(arc)
                elif depth == 4 and arc is not None and group in ("rise_transition", "fall_transition"):
                    table = arc[group] = {"template": argument}
                continue

            if line.startswith("}"):
                if not stack:
                    raise ReadError(f"Liberty {path}: unbalanced braces")
                group = stack.pop()
                depth = len(stack)
                if depth == 1:
                    cell = template = None
                elif depth == 2 and group == "pin":
                    pin = None
                elif depth == 3 and group == "timing":
                    arc = None
                elif depth == 4:
                    table = None
                continue

            key, colon, value = line.partition(":")
            if colon and "(" not in key:
                key = key.strip()
                value = value.strip().rstrip(";").strip().strip('"')
                depth = len(stack)
                if depth == 1 and key == "time_unit":
                    match = re.fullmatch(r"([\d.]+)\s*(ns|ps)", value)
                    if not match:
                        raise ReadError(f"Liberty {path}: time_unit {value} is not read")
                    units["time_ns"] = float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                elif template is not None and key in ("variable_1", "variable_2"):
                    template[key] = value
                elif depth == 3 and cell and stack[2] in ("ff", "ff_bank") and key == "clocked_on":
                    names = re.findall(r"[A-Za-z_]\w*", value)
                    cell.clock = names[0] if names else None
                elif depth == 3 and pin is not None and key in ("direction", "capacitance"):
                    pin[key] = float(value) if key == "capacitance" else value
                elif depth == 4 and arc is not None and key in ("related_pin", "timing_type"):
                    arc[key] = value
                continue

            key, _, value = line.partition("(")
            key = key.strip()
            value = value.rpartition(")")[0]
            if key == "capacitive_load_unit" and len(stack) == 1:
                number, _, unit = value.partition(",")
                scale = {"ff": 1.0, "pf": 1000.0}.get(unit.strip().strip('"').lower())
                if scale is None:
                    raise ReadError(f"Liberty {path}: capacitive_load_unit {value} is not read")
                units["cap_ff"] = float(number) * scale
            elif table is not None and key in ("index_1", "index_2", "values"):
                table[key] = liberty_numbers(value)
            elif template is not None and key in ("index_1", "index_2"):
                template[key] = liberty_numbers(value)
    if stack or not cells:
        raise ReadError(f"Liberty {path}: no cells, or the file ends inside a group")
    if units["cap_ff"] is None or units["time_ns"] is None:
        raise ReadError(f"Liberty {path}: no capacitive_load_unit or time_unit")
    for cell in cells.values():
        for pin in cell.pins.values():
            if pin["capacitance"] is not None:
                pin["capacitance"] *= units["cap_ff"]
    return {"cells": cells, "templates": templates, "cap_ff": units["cap_ff"], "time_ns": units["time_ns"]}


# load at which one transition table reaches the limit

def interpolate(x, xs, ys):
    if len(xs) == 1:
        return ys[0]
    index = 1
    while index < len(xs) - 1 and x > xs[index]:
        index += 1
    x0, x1, y0, y1 = xs[index - 1], xs[index], ys[index - 1], ys[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def table_limit(table, library):
    template = library["templates"].get(table["template"], {})
    first = table.get("index_1", template.get("index_1"))
    second = table.get("index_2", template.get("index_2"))
    values = table.get("values")
    if not first or not second or not values or len(values) != len(first) * len(second):
        raise ReadError(f"transition table of template {table['template']} is not read")
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    if template.get("variable_1") == "total_output_net_capacitance":
        slews, loads = second, first
        grid = [[rows[i][j] for i in range(len(first))] for j in range(len(second))]
    elif template.get("variable_2") == "total_output_net_capacitance":
        slews, loads, grid = first, second, rows
    else:
        raise ReadError(f"template {table['template']} has no output capacitance axis")
    slew = CLOCK_TRANSITION_NS / library["time_ns"]
    target = MAX_TRANSITION_NS / library["time_ns"]
    curve = [interpolate(slew, slews, [grid[i][j] for i in range(len(slews))]) for j in range(len(loads))]
    # Past the table, the last segment is extended, as a timer does.
    load = interpolate(target, curve, loads) if all(b > a for a, b in zip(curve, curve[1:])) else None
    if load is None:
        raise ReadError(f"transition table of template {table['template']} does not rise with load")
    return max(0.0, load) * library["cap_ff"]


def pin_limit(cell, pin_name, library):
    """Load in fF at which the clock-to-output transition reaches the limit, before LIMIT_SHARE."""
    pin = cell.pins[pin_name]
    for arc in pin["arcs"]:
        if arc["related_pin"] == cell.clock and arc["timing_type"] in ("rising_edge", "falling_edge"):
            if not arc["rise_transition"] or not arc["fall_transition"]:
                break
            return min(table_limit(arc["rise_transition"], library), table_limit(arc["fall_transition"], library))
    raise ReadError(f"{cell.name} {pin_name}: no transition tables of the arc from {cell.clock}")


# DEF: one pass over the file

class Component:
    __slots__ = ("name", "master", "x", "y", "w", "h", "status", "orient")

    def __init__(self, name, master, x, y, w, h, status, orient):
        self.name, self.master, self.x, self.y = name, master, x, y
        self.w, self.h, self.status, self.orient = w, h, status, orient

    @property
    def centre(self):
        return (self.x + self.w / 2, self.y + self.h / 2)

    @property
    def box(self):
        return (self.x, self.y, self.x + self.w, self.y + self.h)


def read_def(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"DEF {path}: {error.strerror}")
    design = {"design": None, "scale": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    components, pins, nets = design["components"], design["pins"], design["nets"]
    section = None
    statement = []
    connections = None
    pin_name = None
    declared, counted = {}, {}
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in DEF_SECTIONS:
                    section = key
                    if len(words) > 1 and words[1].isdigit():
                        declared[key] = int(words[1])
                    counted[key] = 0
                elif key == "DESIGN":
                    design["design"] = words[1]
                elif key == "UNITS":
                    design["scale"] = float(words[3])
                elif key == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    design["die"] = numbers[:4]
                elif key == "ROW":
                    design["rows"].append(words)
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue

            stripped = line.strip()
            if stripped.startswith("END "):
                if stripped.split()[1] != section:
                    raise ReadError(f"DEF {path} line {number}: {stripped} inside {section}")
                if statement:
                    raise ReadError(f"DEF {path} line {number}: {section} ends inside a statement")
                section = None
                connections = pin_name = None
                continue

            if stripped.startswith("- "):
                counted[section] += 1

            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    connections = nets.setdefault(words[1], [])
                    words = words[2:]
                elif connections is not None:
                    words = stripped.split()
                else:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words):
                            raise ReadError(f"DEF {path} line {number}: a connection is cut")
                        if words[index + 1] != "*":
                            connections.append((words[index + 1], words[index + 2]))
                        if ")" not in words[index:]:
                            raise ReadError(f"DEF {path} line {number}: a connection is cut")
                        index = words.index(")", index)
                    elif word.startswith("+") or word == ";":
                        connections = None
                        break
                    index += 1

            elif section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    raise ReadError(f"DEF {path} line {number}: component statement not read")
                name, master = words[1], words[2]
                if master not in macros:
                    raise ReadError(f"DEF {path}: {name} is a {master}, which no LEF defines")
                status, x, y, orient = "UNPLACED", None, None, None
                for index, word in enumerate(words):
                    if word in PLACEMENTS and index + 5 < len(words) and words[index + 1] == "(":
                        status = word
                        x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                        break
                w, h = macros[master]["size"]
                if orient in SWAPPED:
                    w, h = h, w
                scale = design["scale"]
                if scale is None:
                    raise ReadError(f"DEF {path}: COMPONENTS before UNITS")
                components[name] = Component(name, master, None if x is None else x / scale,
                                             None if y is None else y / scale, w, h, status, orient)

            elif section == "PINS":
                words = stripped.split()
                if stripped.startswith("- "):
                    pin_name = words[1]
                    pins[pin_name] = "INPUT"
                if pin_name is not None and "DIRECTION" in words:
                    pins[pin_name] = words[words.index("DIRECTION") + 1]
                if stripped.endswith(";"):
                    pin_name = None

    if section is not None:
        raise ReadError(f"DEF {path}: the file ends inside {section}")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key in declared and counted.get(key) != declared[key]:
            raise ReadError(f"DEF {path}: {counted.get(key)} statements in {key}, which declares {declared[key]}")
    if design["design"] is None or design["scale"] is None or not design["die"]:
        raise ReadError(f"DEF {path}: no DESIGN, UNITS or DIEAREA")
    if not components or not nets:
        raise ReadError(f"DEF {path}: no COMPONENTS or no NETS")
    return design


def core_box(design, sites):
    scale = design["scale"]
    boxes = []
    for words in design["rows"]:
        site = sites.get(words[2])
        if site is None:
            raise ReadError(f"row {words[1]}: site {words[2]} is in no LEF")
        x, y = float(words[3]) / scale, float(words[4]) / scale
        columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in words:
            at = words.index("DO")
            columns, rows = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
        boxes.append((x, y, x + (columns - 1) * step_x + site[0], y + (rows - 1) * step_y + site[1]))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# SPEF: wire capacitance of each net in fF

def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"SPEF {path}: {error.strerror}")
    design, unit = None, None
    names, caps = {}, {}
    in_map = False
    with handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if in_map and line[1:2].isdigit():
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
                continue
            in_map = line.startswith("*NAME_MAP")
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3 or unit is None:
                    raise ReadError(f"SPEF {path}: {line.strip()} is not read")
                name = words[1]
                if name.startswith("*"):
                    if name not in names:
                        raise ReadError(f"SPEF {path}: {name} is not in the name map")
                    name = names[name]
                caps[plain(name)] = float(words[2]) * unit
            elif line.startswith("*DESIGN_FLOW"):
                match = re.search(r'"PIN_CAP\s+(\w+)"', line)
                if match and match.group(1) != "NONE":
                    raise ReadError(f"SPEF {path}: the net totals include pin capacitance ({match.group(0)})")
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}.get(words[2].upper() if len(words) > 2 else "")
                if scale is None:
                    raise ReadError(f"SPEF {path}: {line.strip()} is not read")
                unit = float(words[1]) * scale
    if not caps:
        raise ReadError(f"SPEF {path}: no D_NET")
    return design, caps


# the level

class Flop:
    __slots__ = ("name", "cell", "kind", "x", "y", "pin", "load_ff", "limit_ff", "reach_um")

    def __init__(self, name, cell, x, y):
        self.name, self.cell, self.kind, self.x, self.y = name, cell, cell[len(CELL_PREFIX):], x, y
        self.pin = self.load_ff = self.limit_ff = self.reach_um = None


class Gate:
    __slots__ = ("name", "cell", "cls", "x", "y", "free")

    def __init__(self, name, cell, cls, x, y, free):
        self.name, self.cell, self.cls, self.x, self.y, self.free = name, cell, cls, x, y, free


class Cluster:
    def __init__(self, name):
        self.name = name
        self.gates = []

    def free_gates(self, cls):
        return [gate for gate in self.gates if gate.cls == cls and gate.free]

    def lacking(self, classes=RULE_CLASSES):
        return [cls for cls in classes if not self.free_gates(cls)]

    def is_qualifying(self, classes=RULE_CLASSES):
        return not self.lacking(classes)

    @property
    def qualifying(self):
        return self.is_qualifying(RULE_CLASSES)


class Level:
    """A level as read_level gives it: design, die, core and macros (um), components, nets, ports, flops,
    clusters, limits by (cell, pin), new_pin_ff and notes."""


def gate_class(master):
    kind = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else None
    for cls, pattern in GATE_CLASSES.items():
        if kind and pattern.fullmatch(kind):
            return cls
    return None


def cluster_distance(flop, cluster, classes=RULE_CLASSES):
    """Largest over the classes of the half-perimeter to the nearest free gate of the class; None if one lacks."""
    worst = 0.0
    for cls in classes:
        nearest = None
        for gate in cluster.gates:
            if gate.cls == cls and gate.free:
                distance = abs(gate.x - flop.x) + abs(gate.y - flop.y)
                if nearest is None or distance < nearest:
                    nearest = distance
        if nearest is None:
            return None
        worst = max(worst, nearest)
    return worst


def read_level(def_path, lef_paths, liberty_path, spef_path):
    sites, macros = read_lef(lef_paths)
    library = read_liberty(liberty_path)
    cells = library["cells"]
    design = read_def(def_path, macros)
    spef_design, wire_caps = read_spef(spef_path)
    if spef_design != design["design"]:
        raise ReadError(f"SPEF {spef_path} describes {spef_design}, not {design['design']}")

    level = Level()
    level.design = design["design"]
    level.components = design["components"]
    level.nets = design["nets"]
    level.ports = design["pins"]
    level.die = tuple(v / design["scale"] for v in design["die"])
    level.core = core_box(design, sites) or level.die
    level.macros = [(c.name, c.master, c.box) for c in level.components.values()
                    if macros[c.master]["class"] == "BLOCK" and c.x is not None]
    level.notes = []
    components = level.components

    # each instance pin's net, and whether a connection drives or loads
    pin_net = {}
    for net, connections in level.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pin_net[(inst, pin)] = net

    def role(inst, pin):
        if inst == "PIN":
            direction = level.ports.get(pin)
            if direction is None:
                raise ReadError(f"DEF {def_path}: port {pin} of a net is not in PINS")
            return {"INPUT": "driver", "OUTPUT": "port", "INOUT": "port driver"}.get(direction, "port driver")
        component = components.get(inst)
        if component is None:
            raise ReadError(f"DEF {def_path}: {inst} of a net is not in COMPONENTS")
        cell = cells.get(component.master)
        if cell is None:
            lef = macros[component.master]
            if lef["class"] != "BLOCK":
                raise ReadError(f"{component.master} ({inst}) is not in the Liberty {liberty_path}")
            direction = lef["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise ReadError(f"{component.master} has no pin {pin} ({inst}) in its LEF")
            return {"INPUT": "macro", "OUTPUT": "driver"}.get(direction, "macro driver")
        liberty_pin = cell.pins.get(pin)
        if liberty_pin is None:
            raise ReadError(f"{component.master} has no pin {pin} ({inst}) in the Liberty")
        return "driver" if liberty_pin["direction"] == "output" else "cell"

    # spare clusters and their free gates
    tie_nets = {}

    def is_tie_net(net):
        if net not in tie_nets:
            drivers = [(inst, pin) for inst, pin in level.nets[net] if "driver" in role(inst, pin)]
            tie_nets[net] = bool(drivers) and all(
                inst != "PIN" and components[inst].master == TIE_CELL and pin in ("LO", "HI") for inst, pin in drivers)
        return tie_nets[net]

    def drives_nothing(inst, pin):
        net = pin_net.get((inst, pin))
        if net is None:
            return True
        return all(role(other, other_pin) == "driver" for other, other_pin in level.nets[net]
                   if (other, other_pin) != (inst, pin))

    clusters = {}
    for component in components.values():
        match = SPARE_NAME.match(component.name)
        if not match:
            continue
        cluster = clusters.setdefault(match.group(1), Cluster(match.group(1)))
        cell = cells.get(component.master)
        if cell is None:
            raise ReadError(f"{component.master} ({component.name}) is not in the Liberty {liberty_path}")
        if component.x is None:
            raise ReadError(f"spare {component.name} is not placed")
        cls = gate_class(component.master)
        free = (all(pin_net.get((component.name, pin)) is not None and is_tie_net(pin_net[(component.name, pin)])
                    for pin in cell.inputs())
                and all(drives_nothing(component.name, pin) for pin in cell.outputs()))
        x, y = component.centre
        cluster.gates.append(Gate(component.name, component.master, cls, x, y, free))
    level.clusters = sorted(clusters.values(), key=lambda c: [int(t) if t.isdigit() else t
                                                             for t in re.split(r"(\d+)", c.name)])

    # the new pin: the largest input of the spare kinds
    kinds = {CELL_PREFIX + kind for kind in NEW_PIN_CELLS}
    kinds.update(gate.cell for cluster in level.clusters for gate in cluster.gates if gate.cls)
    level.new_pin_ff, level.new_pin = 0.0, None
    for master in sorted(kinds):
        if master not in cells:
            raise ReadError(f"{master} is not in the Liberty {liberty_path}")
        for pin in cells[master].inputs():
            capacitance = cells[master].pins[pin]["capacitance"]
            if capacitance is None:
                raise ReadError(f"{master} {pin} has no capacitance in the Liberty")
            if capacitance > level.new_pin_ff:
                level.new_pin_ff, level.new_pin = capacitance, f"{master[len(CELL_PREFIX):]} {pin}"

    # flip-flops: load, limit and reach of each output
    level.flops = []
    level.limits = {}
    ports, macro_pins, other_drivers = set(), set(), set()
    for component in components.values():
        cell = cells.get(component.master)
        if cell is None or not cell.flop:
            continue
        if component.x is None:
            raise ReadError(f"flip-flop {component.name} is not placed")
        if cell.clock is None or "Q" not in cell.pins:
            raise ReadError(f"{cell.name}: no clock or no Q in the Liberty")
        x, y = component.centre
        flop = Flop(component.name, component.master, x, y)
        for pin in cell.outputs():
            net = pin_net.get((component.name, pin))
            if net is None and pin != "Q":
                continue
            key = (component.master, pin)
            if key not in level.limits:
                level.limits[key] = LIMIT_SHARE * pin_limit(cell, pin, library)
            limit = level.limits[key]
            load = 0.0
            if net is not None:
                wire = wire_caps.get(plain(net))
                if wire is None:
                    raise ReadError(f"net {net} of {component.name} {pin} has no D_NET in {spef_path}")
                load = wire
                for other, other_pin in level.nets[net]:
                    if (other, other_pin) == (component.name, pin):
                        continue
                    kind = role(other, other_pin)
                    if kind == "driver":
                        other_drivers.add(net)
                    elif kind.startswith("port"):
                        ports.add(other_pin)
                    elif kind.startswith("macro"):
                        macro_pins.add((other, other_pin))
                    else:
                        capacitance = cells[components[other].master].pins[other_pin]["capacitance"]
                        if capacitance is None:
                            raise ReadError(f"{components[other].master} {other_pin} has no capacitance")
                        load += capacitance
            reach = (limit - load - level.new_pin_ff) / FF_PER_UM
            if flop.reach_um is None or reach < flop.reach_um:
                flop.pin, flop.load_ff, flop.limit_ff, flop.reach_um = pin, load, limit, reach
        level.flops.append(flop)
    if not level.flops:
        raise ReadError(f"no flip-flops found in {def_path}")
    if ports or macro_pins:
        level.notes.append(f"{len(ports)} ports and {len(macro_pins)} macro pins on flip-flop nets, "
                           f"which have no Liberty here, are counted as 0 fF")
    if other_drivers:
        level.notes.append(f"{len(other_drivers)} flip-flop nets have a second driver, "
                           f"whose pin is not counted as a load")
    return level


# the rule

def cluster_reach(level, classes):
    """Qualifying clusters of the classes, and for each flop its clusters sorted by distance."""
    qualifying = [cluster for cluster in level.clusters if cluster.is_qualifying(classes)]
    ranked = {}
    for flop in level.flops:
        distances = sorted((cluster_distance(flop, cluster, classes), cluster.name) for cluster in qualifying)
        ranked[flop.name] = distances
    return qualifying, ranked


def within(flop, distances):
    return sum(1 for distance, _ in distances if distance <= flop.reach_um)


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def neighbour(distances, index):
    if index < len(distances):
        distance, name = distances[index]
        return name, distance
    return "-", None


def neighbour_distance(distances, index):
    return distances[index][0] if index < len(distances) else math.inf


def number(value, width=8):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def report_level(level, name, report_path):
    qualifying, ranked = cluster_reach(level, RULE_CLASSES)
    print(f"{name}: {len(level.flops)} flip-flops, {len(level.clusters)} spare clusters, "
          f"{len(qualifying)} qualifying")
    for cluster in level.clusters:
        if not cluster.qualifying:
            print(f"  {cluster.name} lacks a free {', '.join(cluster.lacking())}")
    print(f"new pin {level.new_pin_ff:.2f} fF ({level.new_pin}), {FF_PER_UM} fF per um of half-perimeter, "
          f"limits at {LIMIT_SHARE} of the load for {MAX_TRANSITION_NS} ns at a clock slew of {CLOCK_TRANSITION_NS} ns")
    for note in level.notes:
        print(f"note  {note}")

    print(f"  {'kind':<10} {'flops':>6} {'limit fF':>9} {'min um':>8} {'10% um':>8} {'median':>8} {'out':>6}")
    kinds = sorted({flop.kind for flop in level.flops})
    out = [flop for flop in level.flops if within(flop, ranked[flop.name]) < REQUIRED_CLUSTERS]
    for kind in kinds:
        members = [flop for flop in level.flops if flop.kind == kind]
        reaches = [flop.reach_um for flop in members]
        limit = level.limits[(CELL_PREFIX + kind, "Q")]
        print(f"  {kind:<10} {len(members):>6} {limit:>9.1f} {min(reaches):>8.1f} {percentile(reaches, 0.1):>8.1f} "
              f"{percentile(reaches, 0.5):>8.1f} {sum(1 for flop in out if flop.kind == kind):>6}")

    if out:
        print(f"worst of {len(out)} out of reach:")
        print(f"  {'name':<40} {'kind':<10} {'reach':>8} {'nearest':>8} {'second':>8}")
        worst = sorted(out, key=lambda flop: (flop.reach_um - neighbour_distance(ranked[flop.name], 1),
                                              flop.reach_um, flop.name))
        for flop in worst[:10]:
            first = neighbour(ranked[flop.name], 0)[1]
            second = neighbour(ranked[flop.name], 1)[1]
            print(f"  {flop.name:<40} {flop.kind:<10} {flop.reach_um:>8.1f} {number(first)} {number(second)}")

    info_qualifying, info_ranked = cluster_reach(level, INFO_CLASSES)
    info_out = sum(1 for flop in level.flops if within(flop, info_ranked[flop.name]) < REQUIRED_CLUSTERS)
    print(f"info  not the rule: with the buffer class not required, {len(info_qualifying)} qualifying clusters, "
          f"{info_out} of {len(level.flops)} flip-flops out of reach")

    with open(report_path, "w") as report:
        report.write(f"# {name}: flip-flops, reach and the two nearest qualifying clusters (um, fF)\n")
        report.write("name kind x y load_ff reach_um nearest nearest_um second second_um in_reach "
                     "nearest_without_buffer_um in_reach_without_buffer\n")
        for flop in sorted(level.flops, key=lambda f: f.name):
            distances = ranked[flop.name]
            first, second = neighbour(distances, 0), neighbour(distances, 1)
            info_first = neighbour(info_ranked[flop.name], 0)[1]
            report.write(f"{flop.name} {flop.kind} {flop.x:.3f} {flop.y:.3f} {flop.load_ff:.2f} {flop.reach_um:.1f} "
                         f"{first[0]} {number(first[1], 0)} {second[0]} {number(second[1], 0)} "
                         f"{within(flop, distances)} {number(info_first, 0)} "
                         f"{within(flop, info_ranked[flop.name])}\n")

    if out:
        print(f"FAIL  {name}: {len(out)} of {len(level.flops)} flip-flops out of reach")
        return False
    print(f"pass  {name}: every flip-flop has two qualifying clusters within reach")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level")
    parser.add_argument("--spef", required=True, help="the level's slow SPEF")
    parser.add_argument("--liberty", required=True, help="the slow cell Liberty")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--report", required=True, help="per flip-flop report")
    parser.add_argument("--level", help="name in the summary (default: the DEF's design)")
    args = parser.parse_args()

    name = args.level or args.def_file
    start = time.time()
    try:
        level = read_level(args.def_file, args.lef, args.liberty, args.spef)
        name = args.level or level.design
    except ReadError as error:
        print(f"FAIL  {name}: {error}")
        return 1
    print(f"spare_reach {name}: {args.def_file} read in {time.time() - start:.0f} s")
    return 0 if report_level(level, name, args.report) else 1


if __name__ == "__main__":
    sys.exit(main())
