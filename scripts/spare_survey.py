#!/usr/bin/env python3
"""The spare clusters of a routed level measured against the review's open
findings on the reach rule (design review, release 2.0: R20-2, R20-3, R20-9).

The plan's rule (scripts/spare_reach.py) measures from cell centres. Here the
same rule is measured from the register's output pin to the nearest input
pin of each spare gate, and that is the one pass or fail of this script.
The other figures are measurements that the plan does not bound:

- the cover with the wire per um at the 90th percentile of the release 1.1
  what-if's single taps in place of the rule's mean;
- the setup slack of every register with its net loaded to its limit, from
  the flat timing of both levels (scripts/spare_setup.tcl), and the cover
  when a register's reach is also cut to the load that keeps its setup slack;
- the legalized box of each cluster, and the cover when clusters whose boxes
  overlap count as one and clusters wider or taller than 20 um do not count;
- for named register groups, how many registers could each take a distinct
  free gate of a class within a stated distance of the D pin.

  spare_survey.py loads  ... --out FILE     the loads for scripts/spare_setup.tcl
  spare_survey.py report ... --slacks FILE  the survey
"""

import argparse
import itertools
import re
import sys
import time

import spare_reach as reach

# Wire per um of half-perimeter at the 90th percentile of the 24 single taps
# of 10 um or more of the release 1.1 what-if on release 2.0's spares, pin to
# pin, from the flow's extraction (make rev2-metal-taps, run
# mor_sector_rev2_metal). The rule takes 0.25.
FF_PER_UM_P90 = 0.271

# A cluster whose legalized cells spread wider or taller than this is taken
# as two places in the review's proposal (finding R20-9).
CLUSTER_BOX_UM = 20.0

# A gate put in front of a register's D pin, for the capacity of a group
GROUP_DISTANCES_UM = (25.0, 50.0, 100.0)

SWAPPED = {"E", "W", "FE", "FW"}


def read_pin_shapes(paths):
    """Centre of each macro pin's shapes, weighted by area, in the macro's frame."""
    shapes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise reach.ReadError(f"LEF {path}: {error.strerror}")
        macro = pin = None
        in_port = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro, pin = words[1], None
                elif key == "PIN" and macro:
                    pin = words[1]
                    shapes.setdefault((macro, pin), [])
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = pin = None
                elif key == "RECT" and pin and in_port:
                    numbers = [float(word) for word in words[1:5] if word not in ("MASK",)]
                    if len(numbers) != 4:
                        raise reach.ReadError(f"LEF {path}: RECT of {macro} {pin} is not read")
                    shapes[(macro, pin)].append(numbers)
    centres = {}
    for key, rects in shapes.items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        if area > 0:
            centres[key] = (sum((x0 + x1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / area,
                            sum((y0 + y1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / area)
    return centres


def pin_place(component, pin, centres, macros):
    """A placed pin's centre in the level's frame (um)."""
    centre = centres.get((component.master, pin))
    if centre is None:
        raise reach.ReadError(f"{component.master} {pin} has no shape in the LEF files")
    if component.orient in SWAPPED or component.orient is None:
        raise reach.ReadError(f"{component.name} is placed {component.orient}, which is not read")
    width, height = macros[component.master]["size"]
    x, y = centre
    x = {"N": x, "S": width - x, "FN": width - x, "FS": x}[component.orient]
    y = {"N": y, "S": height - y, "FN": y, "FS": height - y}[component.orient]
    return component.x + x, component.y + y


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Survey:
    """The level as spare_reach reads it, with pin places, cluster boxes and the rule at the pins."""

    def __init__(self, args):
        lefs = args.lef
        self.level = reach.read_level(args.def_file, lefs, args.liberty, args.spef)
        _, self.macros = reach.read_lef(lefs)
        self.centres = read_pin_shapes(lefs)
        self.cells = reach.read_liberty(args.liberty)["cells"]
        _, self.wire = reach.read_spef(args.spef)
        level = self.level
        components = level.components
        self.pin_net = {}
        for net, connections in level.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net

        self.qualifying = [cluster for cluster in level.clusters if cluster.qualifying]
        # each free gate's input pins
        self.gate_pins = {}
        for cluster in self.qualifying:
            for gate in cluster.gates:
                if gate.free and gate.cls:
                    component = components[gate.name]
                    self.gate_pins[gate.name] = [pin_place(component, pin, self.centres, self.macros)
                                                 for pin in self.cells[gate.cell].inputs()]
        # each flop's output pin and its distances to the qualifying clusters
        self.out_pin = {}
        self.distances = {}
        for flop in level.flops:
            place = pin_place(components[flop.name], flop.pin, self.centres, self.macros)
            self.out_pin[flop.name] = place
            ranked = []
            for cluster in self.qualifying:
                worst = 0.0
                for cls in reach.RULE_CLASSES:
                    nearest = min(min(manhattan(place, pin) for pin in self.gate_pins[gate.name])
                                  for gate in cluster.free_gates(cls))
                    worst = max(worst, nearest)
                ranked.append((worst, cluster.name))
            ranked.sort()
            self.distances[flop.name] = ranked

        # the legalized box of each cluster: every cell of its name
        self.boxes = {}
        prefixes = {cluster.name + "_": cluster.name for cluster in level.clusters}
        for component in components.values():
            match = reach.SPARE_NAME.match(component.name)
            if match and match.group(1) + "_" in prefixes:
                name = match.group(1)
                x0, y0, x1, y1 = component.box
                if name in self.boxes:
                    b = self.boxes[name]
                    self.boxes[name] = (min(b[0], x0), min(b[1], y0), max(b[2], x1), max(b[3], y1))
                else:
                    self.boxes[name] = (x0, y0, x1, y1)

    def budget_ff(self, flop):
        """Load that a tap may add to the register's net: the new pin and its wire."""
        return flop.reach_um * reach.FF_PER_UM + self.level.new_pin_ff

    def wire_ff(self, flop):
        net = self.pin_net.get((flop.name, flop.pin))
        return 0.0 if net is None else self.wire[reach.plain(net)]

    def covered(self, flop, reach_um, allowed=None, group_of=None):
        """Whether two qualifying clusters (two separate groups, with group_of) lie within reach_um."""
        names = [name for distance, name in self.distances[flop.name]
                 if distance <= reach_um and (allowed is None or name in allowed)]
        if group_of is not None:
            names = {group_of[name] for name in names}
        return len(names) >= reach.REQUIRED_CLUSTERS


def write_loads(survey, level_name, path):
    """One line a register: its name, output pin, net and the wire load (fF)
    that puts the net at the register's limit with the tap's pin."""
    level = survey.level
    count = 0
    with open(path, "w") as out:
        out.write(f"# {level_name}: register output nets at their limit (fF of wire, the tap's pin included)\n")
        for flop in sorted(level.flops, key=lambda f: f.name):
            net = survey.pin_net.get((flop.name, flop.pin))
            if net is None:
                continue
            wire = survey.wire_ff(flop)
            target = wire + survey.budget_ff(flop)
            out.write(f"{reach.plain(flop.name)} {flop.pin} {reach.plain(net)} {wire:.3f} {target:.3f}\n")
            count += 1
    print(f"spare_survey {level_name}: {count} register nets written to {path}")


def read_slacks(path, level_name, flops):
    """Worst base and loaded setup slack (ns) of each register, over the instances of the level."""
    base, loaded = {}, {}
    seen = False
    try:
        handle = open(path)
    except OSError as error:
        raise reach.ReadError(f"slacks {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "end":
                seen = True
                continue
            if len(words) != 5:
                raise reach.ReadError(f"slacks {path}: a line is not read: {line.strip()}")
            level, _, name, before, after = words
            if level != level_name:
                continue
            if (before == "none") != (after == "none"):
                raise reach.ReadError(f"slacks {path}: {name} is timed only {'with' if before == 'none' else 'without'} "
                                      f"the load")
            # a register with no timed path from its output has no setup slack to lose
            base[name] = min(base.get(name, float("inf")), float("inf") if before == "none" else float(before))
            loaded[name] = min(loaded.get(name, float("inf")), float("inf") if after == "none" else float(after))
    if not seen:
        raise reach.ReadError(f"slacks {path}: the file does not end with its end line")
    missing = [flop.name for flop in flops if reach.plain(flop.name) not in base and flop.load_ff]
    if missing:
        raise reach.ReadError(f"slacks {path}: {len(missing)} registers of {level_name} have no slack, "
                              f"the first {reach.plain(missing[0])}")
    return base, loaded


def report(survey, args):
    level = survey.level
    name = args.level
    flops = level.flops
    ok = True
    print(f"{name}: {len(flops)} flip-flops, {len(survey.qualifying)} qualifying clusters")

    # the rule, pin to pin
    out = [flop for flop in flops if not survey.covered(flop, flop.reach_um)]
    print(f"rule at the pins: {len(out)} of {len(flops)} flip-flops out of reach, measured from the output pin to "
          f"the nearest input pin of each gate", end="")
    margins = sorted(flop.reach_um - reach.neighbour_distance(survey.distances[flop.name], 1) for flop in flops)
    if len(survey.qualifying) >= reach.REQUIRED_CLUSTERS:
        print(f"; least margin {margins[0]:.1f} um, 1st percentile {reach.percentile(margins, 0.01):.1f} um")
    else:
        print(f"; {len(survey.qualifying)} qualifying clusters")
    if out:
        ok = False
        for flop in sorted(out, key=lambda f: f.name)[:10]:
            print(f"  out  {reach.plain(flop.name)} {flop.kind} reach {flop.reach_um:.1f} um, second cluster at "
                  f"{reach.neighbour_distance(survey.distances[flop.name], 1):.1f} um")

    # the wire at the 90th percentile
    ratio = reach.FF_PER_UM / FF_PER_UM_P90
    p90_out = [flop for flop in flops if not survey.covered(flop, flop.reach_um * ratio)]
    print(f"measured: at {FF_PER_UM_P90} fF per um (90th percentile of the what-if's taps) in place of "
          f"{reach.FF_PER_UM}, {len(p90_out)} of {len(flops)} flip-flops out of reach")
    for flop in sorted(p90_out, key=lambda f: f.name)[:10]:
        print(f"  short  {reach.plain(flop.name)} {flop.kind} reach {flop.reach_um * ratio:.1f} um, second cluster "
              f"at {reach.neighbour_distance(survey.distances[flop.name], 1):.1f} um")

    # setup with every register net at its limit
    base, loaded = read_slacks(args.slacks, name, flops)
    for flop in flops:
        # an output without a net (a spare flip-flop) has no path
        base.setdefault(reach.plain(flop.name), float("inf"))
        loaded.setdefault(reach.plain(flop.name), float("inf"))
    untimed = sum(1 for flop in flops if base[reach.plain(flop.name)] == float("inf"))
    setup_reach = {}
    failing = []
    for flop in flops:
        before, after = base[reach.plain(flop.name)], loaded[reach.plain(flop.name)]
        budget = survey.budget_ff(flop)
        if after >= 0:
            setup_reach[flop.name] = flop.reach_um
            continue
        failing.append(flop)
        # the load at which the slack reaches zero, taken linear between the two
        share = max(0.0, before) / (before - after) if before > after else 0.0
        setup_reach[flop.name] = max(0.0, (share * budget - level.new_pin_ff) / reach.FF_PER_UM)
    setup_out = [flop for flop in flops if not survey.covered(flop, min(flop.reach_um, setup_reach[flop.name]))]
    worst = min(flops, key=lambda f: loaded[reach.plain(f.name)])
    print(f"measured: setup at ss with each register net loaded to its limit: {len(failing)} of {len(flops)} "
          f"registers would fail, worst {reach.plain(worst.name)} {loaded[reach.plain(worst.name)]:+.3f} ns "
          f"(from {base[reach.plain(worst.name)]:+.3f} ns); {untimed} have no timed path from their output")
    kinds = {}
    for flop in failing:
        group = re.sub(r"(\\?\[\d+\\?\])?(\$\w+)?$", "", reach.plain(flop.name))
        group = re.sub(r"_\d+$", "", group)
        kinds[group] = kinds.get(group, 0) + 1
    if kinds:
        print("  by register: " + ", ".join(f"{key} {value}" for key, value in
                                            sorted(kinds.items(), key=lambda item: (-item[1], item[0]))[:12]))
    print(f"measured: with each reach also cut to the load that keeps setup slack at zero (linear between the "
          f"two), {len(setup_out)} of {len(flops)} flip-flops have fewer than two clusters in reach")

    # cluster boxes
    boxes = survey.boxes
    wide = sorted((name_ for name_, b in boxes.items() if max(b[2] - b[0], b[3] - b[1]) > CLUSTER_BOX_UM),
                  key=lambda n: -max(boxes[n][2] - boxes[n][0], boxes[n][3] - boxes[n][1]))
    overlapping = [(a, b) for (a, box_a), (b, box_b) in itertools.combinations(sorted(boxes.items()), 2)
                   if box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]]
    parent = {cluster: cluster for cluster in boxes}

    def root(cluster):
        while parent[cluster] != cluster:
            cluster = parent[cluster]
        return cluster

    for a, b in overlapping:
        parent[root(a)] = root(b)
    group_of = {cluster: root(cluster) for cluster in boxes}
    spreads = sorted(max(b[2] - b[0], b[3] - b[1]) for b in boxes.values())
    if spreads:
        print(f"measured: cluster boxes, larger side median {reach.percentile(spreads, 0.5):.1f} um, largest "
              f"{spreads[-1]:.1f} um; {len(wide)} of {len(boxes)} wider or taller than {CLUSTER_BOX_UM:.0f} um; "
              f"{len(overlapping)} pairs overlap")
    else:
        print("measured: no spare clusters")
    if wide:
        print("  widest: " + ", ".join(
            f"{n} {boxes[n][2] - boxes[n][0]:.1f} x {boxes[n][3] - boxes[n][1]:.1f}" for n in wide[:6]))
    merged_out = [flop for flop in flops if not survey.covered(flop, flop.reach_um, group_of=group_of)]
    compact = {n for n in boxes if n not in wide}
    strict_out = [flop for flop in flops
                  if not survey.covered(flop, flop.reach_um, allowed=compact, group_of=group_of)]
    print(f"measured: with overlapping clusters counted as one, {len(merged_out)} of {len(flops)} flip-flops "
          f"have fewer than two in reach; with clusters over {CLUSTER_BOX_UM:.0f} um left out as well, "
          f"{len(strict_out)}")

    # capacity of register groups
    free = {cls: [] for cls in reach.RULE_CLASSES}
    for cluster in level.clusters:
        for gate in cluster.gates:
            if gate.free and gate.cls:
                component = level.components[gate.name]
                outputs = survey.cells[gate.cell].outputs()
                free[gate.cls].append((gate.name, pin_place(component, outputs[0], survey.centres, survey.macros)))
    for spec in args.group or []:
        label, _, pattern = spec.partition("=")
        regex = re.compile(pattern)
        members = [flop for flop in flops if regex.search(reach.plain(flop.name))]
        if not members:
            raise reach.ReadError(f"group {label}: no register matches {pattern}")
        d_pins = {}
        for flop in members:
            component = level.components[flop.name]
            if (component.master, "D") not in survey.centres:
                raise reach.ReadError(f"group {label}: {component.master} has no D pin")
            d_pins[flop.name] = pin_place(component, "D", survey.centres, survey.macros)
        parts = []
        for distance in GROUP_DISTANCES_UM:
            served = {}
            for cls in ("and", "or"):
                edges = {flop: [gate for gate, place in free[cls] if manhattan(place, d_pins[flop]) <= distance]
                         for flop in d_pins}
                served[cls] = matching(edges)
            parts.append(f"{distance:.0f} um: {served['and']} and, {served['or']} or")
        print(f"measured: group {label}, {len(members)} registers, each with a distinct free gate whose output "
              f"lies within " + "; ".join(parts) + " of its D pin")

    with open(args.report, "w") as handle:
        handle.write(f"# {name}: per flip-flop, reach (rule, um), second cluster at the pins (um), setup slack "
                     f"at ss before and with the net at its limit (ns), reach kept by setup (um)\n")
        handle.write("name kind reach_um second_um slack_ns slack_loaded_ns setup_reach_um\n")
        for flop in sorted(flops, key=lambda f: f.name):
            plain_name = reach.plain(flop.name)
            handle.write(f"{plain_name} {flop.kind} {flop.reach_um:.1f} "
                         f"{reach.neighbour_distance(survey.distances[flop.name], 1):.1f} "
                         f"{base[plain_name]:.3f} {loaded[plain_name]:.3f} {setup_reach[flop.name]:.1f}\n")

    if ok:
        print(f"pass  {name}: every flip-flop has two qualifying clusters within reach, measured at the pins")
    else:
        print(f"FAIL  {name}: {len(out)} of {len(flops)} flip-flops out of reach, measured at the pins")
    return ok


def matching(edges):
    """Size of a largest matching of registers to distinct gates."""
    owner = {}

    def assign(flop, seen):
        for gate in edges[flop]:
            if gate in seen:
                continue
            seen.add(gate)
            if gate not in owner or assign(owner[gate], seen):
                owner[gate] = flop
                return True
        return False

    sys.setrecursionlimit(max(10000, 4 * len(edges)))
    return sum(1 for flop in sorted(edges, key=lambda f: len(edges[f])) if assign(flop, set()))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("loads", "report"))
    parser.add_argument("--level", required=True, help="the level's name, as in the slack file")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level")
    parser.add_argument("--spef", required=True, help="the level's slow SPEF")
    parser.add_argument("--liberty", required=True, help="the slow cell Liberty")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", help="loads: the file for the timing run")
    parser.add_argument("--slacks", help="report: the timing run's slacks")
    parser.add_argument("--report", help="report: per flip-flop list")
    parser.add_argument("--group", action="append", help="report: LABEL=REGEX of register names")
    args = parser.parse_args()
    if args.action == "loads" and not args.out:
        parser.error("loads needs --out")
    if args.action == "report" and not (args.slacks and args.report):
        parser.error("report needs --slacks and --report")

    start = time.time()
    try:
        survey = Survey(args)
        print(f"spare_survey {args.level}: {args.def_file} read in {time.time() - start:.0f} s")
        if args.action == "loads":
            write_loads(survey, args.level, args.out)
            return 0
        return 0 if report(survey, args) else 1
    except reach.ReadError as error:
        print(f"FAIL  {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
