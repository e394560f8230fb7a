#!/usr/bin/env python3
"""Holds a placed DEF and the level's flow settings to the floorplan and scan targets.

The targets are read from the level's config.mk: DIE_AREA, CORE_AREA,
MAX_ROUTING_LAYER and the MOR_ settings that follow them there."""

import argparse
import fnmatch
import math
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


# flow settings

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def need(settings, name):
    if name not in settings or not settings[name].strip():
        raise SystemExit(f"FAIL  setting {name} is missing from the flow configuration")
    return settings[name]


# open items: a row each, KEY and a reason that gives the figure
PENDING = "signoff/pending"


def pending_row(key, figure):
    if not os.path.isfile(PENDING):
        return False
    with open(PENDING) as handle:
        rows = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")]
    return any(len(row) == 2 and row[0] == key and figure in row[1] for row in rows)


# LEF: sizes of cells and macros, order of routing layers

def read_lef(paths):
    sizes, classes, layers = {}, {}, []
    for path in paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    layers.append(layer)
                    layer = None
    return sizes, classes, layers


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit("FAIL  the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)) / scale,
                                int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins.setdefault(words[1], []).append({
            "net": words[4] if len(words) > 4 and words[3] == "NET" else words[1],
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        })
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS") or []:
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    supply = {}
    for statement in def_statements(text, "SPECIALNETS") or []:
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        supply[statement.split()[1]] = {(inst, pin) for inst, pin in connections if inst != "PIN"}
    design["special_layers"] = special_layers
    design["supply"] = supply

    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    for block in re.findall(r"-\s+PLACEMENT(.*?);", section.group(0) if section else "", re.S):
        if "+ SOFT" in block or "+ PARTIAL" in block:
            continue
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            blockages.append(tuple(int(v) / scale for v in rect))
    design["blockages"] = blockages
    return design


# netlist cell area with every flop counted as its scan twin

def netlist_area(path, sizes, skip_patterns):
    area, cells, flops = 0.0, 0, 0
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    for master, name in pattern.findall(text):
        name = name.lstrip("\\")
        if master not in sizes:
            raise SystemExit(f"FAIL  {master} of the netlist is not in the LEF")
        twin = re.sub(r"^sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf", master)
        if twin != master and twin in sizes and not any(fnmatch.fnmatchcase(name, p) for p in skip_patterns):
            master = twin
            flops += 1
        width, height = sizes[master]
        area += width * height
        cells += 1
    return area, cells, flops


def derive(area, utilization, aspect, margin):
    core_area = area / utilization
    height = math.ceil(math.sqrt(core_area / aspect) / 2.72) * 2.72
    width = math.ceil(core_area / height / 0.46) * 0.46
    die_width = width + 2 * margin[0]
    die_height = height + 2 * margin[1]
    print(f"cell area {area:.0f} um2 with scan flops; at {100 * utilization:.0f}% the core is "
          f"{width:.2f} x {height:.2f} um ({width / height:.2f}:1), the die {die_width:.2f} x {die_height:.2f} um")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {margin[0]:.2f} {margin[1]:.2f} {margin[0] + width:.2f} {margin[1] + height:.2f}")


# scan chains: from each scan input through SCD and Q pins, and through any
# buffers that repair put in, to the matching scan output. A hardened block
# on the way is entered at its scan_in[k] pin and left at its scan_out[k].

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*")
BLOCK_SCAN_IN = re.compile(r"scan_in\[(\d+)\]")


def trace_chains(design, classes, scan_inputs, scan_outputs, skip, failures):
    components = design["components"]
    loads = {}
    drives = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads.setdefault(net, []).append((inst, pin))
            drives[(inst, pin)] = net
    port_net = {name: pins[0]["net"] for name, pins in design["pins"].items()}

    def next_links(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            block_pin = BLOCK_SCAN_IN.fullmatch(pin)
            if pin == "SCD":
                found.append(("flop", inst, "Q"))
            elif classes.get(master) == "BLOCK" and block_pin:
                found.append(("block", inst, f"scan_out[{block_pin.group(1)}]"))
            elif BUFFER.fullmatch(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(next_links(drives.get((inst, "X")), seen))
        for name, pins in design["pins"].items():
            if name in scan_outputs and pins[0]["net"] == net:
                found.append(("port", name, None))
        return found

    in_chains = set()
    lengths = []
    through_blocks = False
    for scan_in, scan_out in zip(scan_inputs, scan_outputs):
        net = port_net.get(scan_in)
        length = 0
        while True:
            links = next_links(net, set())
            if len(links) != 1:
                failures.check(False, f"chain from {scan_in}: {len(links)} scan loads after {length} flops")
                break
            kind, name, output = links[0]
            if kind == "port":
                failures.check(name == scan_out, f"chain {scan_in} -> {name} ({length} flops), expected {scan_out}")
                break
            key = (name, output)
            if key in in_chains:
                failures.check(False, f"chain from {scan_in} meets {name} a second time")
                break
            in_chains.add(key)
            if kind == "flop":
                length += 1
                net = drives.get((name, "Q")) or drives.get((name, "Q_N"))
            else:
                through_blocks = True
                net = drives.get((name, output))
        lengths.append(length)

    flops = {name for name, c in components.items()
             if re.match(r"sky130_fd_sc_hd__s?df", c[0]) and not name.startswith("spare_")}
    scan_flops = {name for name in flops if components[name][0].startswith("sky130_fd_sc_hd__sdf")}
    plain = sorted(name for name in flops - scan_flops if not any(fnmatch.fnmatchcase(name, p) for p in skip))
    failures.check(not plain, f"every flop a scan flop but those of MOR_SCAN_SKIP {plain[:5]}")
    chained = {name for name, output in in_chains if output == "Q"}
    failures.check(scan_flops == chained,
                   f"every scan flop in one chain ({len(chained)} of {len(scan_flops)}, lengths {lengths})")
    if through_blocks:
        print("note  chain balance not judged: the chains pass through hardened blocks, whose lengths the DEF lacks")
    elif lengths:
        failures.check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--netlist", help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--def", dest="def_file", help="the placed design")
    parser.add_argument("--derive", action="store_true", help="print the die and core for the netlist and stop")
    parser.add_argument("--open-utilization", metavar="KEY",
                        help="a starting utilization outside the target is open, not failed, while the project's "
                             "pending list has a row KEY that gives the same figure")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes, classes, routing_layers = read_lef(args.lef)
    utilization = float(need(settings, "MOR_START_UTILIZATION")) / 100
    aspect = float(need(settings, "MOR_ASPECT"))
    tolerance = float(need(settings, "MOR_UTILIZATION_TOLERANCE")) / 100
    skip = need(settings, "MOR_SCAN_SKIP").split() if settings.get("MOR_SCAN_SKIP") else []

    if args.derive:
        if not args.netlist:
            raise SystemExit("FAIL  --derive needs --netlist")
        area, _, _ = netlist_area(args.netlist, sizes, skip)
        margin = [float(v) for v in need(settings, "MOR_CORE_MARGIN").split()]
        derive(area, utilization, aspect, margin)
        return 0

    if not args.netlist or not args.def_file:
        raise SystemExit("FAIL  the check needs --netlist and --def")

    failures = Failures()
    design = read_def(args.def_file)

    # outline
    die = [float(v) for v in need(settings, "DIE_AREA").split()]
    core = [float(v) for v in need(settings, "CORE_AREA").split()]
    failures.check(all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])),
                   f"die of the DEF {design['die']} is DIE_AREA {tuple(die)}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    failures.check(abs(core_width / core_height - aspect) <= 0.1 * aspect,
                   f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.2f} against {aspect}")

    # starting utilization
    area, cells, flops = netlist_area(args.netlist, sizes, skip)
    start = area / (core_width * core_height)
    text = (f"starting utilization {100 * start:.1f}% ({cells} cells, {flops} as scan flops, {area:.0f} um2) "
            f"within {100 * tolerance:.1f} points of {100 * utilization:.0f}%")
    opened = []
    if abs(start - utilization) > tolerance and args.open_utilization \
            and pending_row(args.open_utilization, f"{100 * start:.1f}%"):
        print(f"OPEN  {text}, listed in {PENDING} as {args.open_utilization}")
        opened.append(args.open_utilization)
    else:
        failures.check(abs(start - utilization) <= tolerance, text)

    # pins: sides and layers
    pin_layer = need(settings, "MOR_PIN_LAYER")
    sides = {side: settings.get(f"MOR_PINS_{side.upper()}", "").split() for side in ("west", "east", "north", "south")}
    x0, y0, x1, y1 = design["die"]
    misplaced, wrong_layer, unmatched, signal_pins = [], [], [], 0
    for name, pins in design["pins"].items():
        pin = pins[0]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        side = [s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(side) != 1:
            unmatched.append(name)
            continue
        if pin["at"] is None:
            misplaced.append(name)
            continue
        x, y = pin["at"]
        on_edge = {"west": abs(x - x0) < 1, "east": abs(x - x1) < 1,
                   "north": abs(y - y1) < 1, "south": abs(y - y0) < 1}[side[0]]
        if not on_edge:
            misplaced.append(f"{name} ({side[0]})")
        if pin["layers"] != [pin_layer]:
            wrong_layer.append(f"{name} {pin['layers']}")
    failures.check(signal_pins > 0, f"{signal_pins} signal pins in the DEF")
    failures.check(not unmatched, f"each pin named by exactly one side {unmatched[:5]}")
    failures.check(not misplaced, f"pins on their edge {misplaced[:5]}")
    failures.check(not wrong_layer, f"pins on {pin_layer} {wrong_layer[:5]}")

    # supply pins
    supply_layer = need(settings, "MOR_SUPPLY_PIN_LAYER")
    supply = [p for pins in design["pins"].values() for p in pins if p["use"] in ("POWER", "GROUND")]
    shapes = [layer for p in supply for layer in p["layers"]]
    failures.check(bool(shapes) and set(shapes) == {supply_layer},
                   f"{len(shapes)} supply pin shapes on {len(supply)} nets, all on {supply_layer}")

    # every cell on both supplies
    powered = set().union(*design["supply"].values()) if design["supply"] else set()
    unpowered = [name for name, c in design["components"].items()
                 if classes.get(c[0]) == "CORE" and not all(
                     (name, pin) in powered or ("*", pin) in powered for pin in ("VPWR", "VGND"))]
    failures.check(bool(design["supply"]) and not unpowered,
                   f"VPWR and VGND of every cell on a supply net ({len(design['supply'])} nets) {unpowered[:5]}")

    # routing layers
    top_layer = need(settings, "MAX_ROUTING_LAYER")
    allowed = set(routing_layers[:routing_layers.index(top_layer) + 1]) | {"li1"}
    used = design["routed_layers"] | design["special_layers"] | {l for ps in design["pins"].values()
                                                                 for p in ps for l in p["layers"]}
    failures.check(used <= allowed, f"nothing above {top_layer} (layers used: {sorted(used)})")

    # placement and keep-outs
    cx0, cy0, cx1, cy1 = core
    unplaced, outside, blocked, macros = [], [], [], []
    for name, (master, status, x, y, orient) in design["components"].items():
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = sizes.get(master, (0, 0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if classes.get(master) == "BLOCK":
            macros.append((name, master, box, orient))
            continue
        if box[0] < cx0 - 0.01 or box[1] < cy0 - 0.01 or box[2] > cx1 + 0.01 or box[3] > cy1 + 0.01:
            outside.append(name)
        for bx0, by0, bx1, by1 in design["blockages"]:
            if box[0] < bx1 and box[2] > bx0 and box[1] < by1 and box[3] > by0:
                blocked.append(name)
                break
    failures.check(bool(design["components"]) and not unplaced,
                   f"{len(design['components'])} components, all placed {unplaced[:5]}")
    failures.check(not outside, f"cells inside the core {outside[:5]}")
    failures.check(not blocked, f"no cell on a placement blockage {blocked[:5]}")

    # macros: orientation, halo, channels
    halo = float(settings.get("MOR_MACRO_HALO", "0"))
    allowed_orient = need(settings, "MOR_MACRO_ORIENT").split() if macros else []
    for name, master, box, orient in macros:
        failures.check(DEF_ORIENT.get(orient) in allowed_orient, f"macro {name} orientation {DEF_ORIENT.get(orient)}")
    if macros and halo > 0:
        near = [n for n, (m, s, x, y, o) in design["components"].items()
                if classes.get(m) != "BLOCK" and s != "UNPLACED" and any(
                    x + sizes.get(m, (0, 0))[0] > b[0] - halo and x < b[2] + halo and
                    y + sizes.get(m, (0, 0))[1] > b[1] - halo and y < b[3] + halo for _, _, b, _ in macros)]
        failures.check(not near, f"no cell within the {halo} um halo of a macro {near[:5]}")
    channel_limit = settings.get("MOR_MAX_CHANNEL")
    partitions = [m for m in macros if m[1] in settings.get("MOR_PARTITIONS", "").split()]
    if partitions:
        if not channel_limit:
            failures.check(False, "MOR_MAX_CHANNEL is set for the partitions")
        for index, (name, _, box, _) in enumerate(partitions):
            for other, _, obox, _ in partitions[index + 1:]:
                overlap_x = min(box[2], obox[2]) - max(box[0], obox[0])
                overlap_y = min(box[3], obox[3]) - max(box[1], obox[1])
                if overlap_x > 0 and overlap_y <= 0:
                    gap = -overlap_y
                elif overlap_y > 0 and overlap_x <= 0:
                    gap = -overlap_x
                else:
                    continue
                failures.check(gap <= float(channel_limit), f"channel {name} to {other} {gap:.1f} um")

    # scan chains
    scan_inputs = sorted((n for n in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", n)),
                         key=lambda n: int(re.search(r"\d+", n).group()))
    scan_outputs = [n.replace("scan_in", "scan_out") for n in scan_inputs]
    chains = int(need(settings, "MOR_SCAN_CHAINS"))
    failures.check(len(scan_inputs) == chains, f"{len(scan_inputs)} scan inputs for {chains} chains")
    trace_chains(design, classes, scan_inputs, scan_outputs, skip, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failed")
        return 1
    print("check_floorplan: all passed" + (f", open in {PENDING}: {', '.join(opened)}" if opened else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
