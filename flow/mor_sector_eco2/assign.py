#!/usr/bin/env python3
"""Choose spare gates for the release 1.1 change of the sector partition.

Each slot's result is survive & (pattern != 0). Every form below builds it
from four spare gates. Forms and spares are chosen for the least added wire
(half-perimeter), each spare once and every net within its driver's reach,
and the choice is written as a map that the edit step applies.
"""

import argparse
import itertools
import re
import sys

# form: gates as (role, kind, inputs); the last gate drives the result. Input
# names: a and b are one pair of station bits, c and d the other, s the
# survivor bit, low the gate's own tie.
FORMS = {
    "or_mux": [("near", "or", ("a", "b")), ("far_zero", "nor", ("c", "d")),
               ("gated", "and2", {"A": "s", "B": "near"}),
               ("result", "mux2", {"S": "far_zero", "A0": "s", "A1": "gated"})],
    "nor_mux": [("near_zero", "nor", ("a", "b")), ("far", "or", ("c", "d")),
                ("gated", "and2", {"A": "s", "B": "far"}),
                ("result", "mux2", {"S": "near_zero", "A0": "s", "A1": "gated"})],
    "or_or_mux": [("near", "or", ("a", "b")), ("far", "or", ("c", "d")),
                  ("gated", "and2", {"A": "s", "B": "far"}),
                  ("result", "mux2", {"S": "near", "A0": "gated", "A1": "s"})],
    "nand_and": [("near_zero", "nor", ("a", "b")), ("far_zero", "nor", ("c", "d")),
                 ("stations", "nand2", {"A": "near_zero", "B": "far_zero"}),
                 ("result", "and2", {"A": "s", "B": "stations"})],
    "nand_mux": [("near_zero", "nor", ("a", "b")), ("far_zero", "nor", ("c", "d")),
                 ("stations", "nand2", {"A": "near_zero", "B": "far_zero"}),
                 ("result", "mux2", {"S": "s", "A0": "low", "A1": "stations"})],
    "inv_a21oi": [("near_zero", "nor", ("a", "b")), ("far_zero", "nor", ("c", "d")),
                  ("cleared", "inv", {"A": "s"}),
                  ("result", "a21oi", {"A1": "near_zero", "A2": "far_zero", "B1": "cleared"})],
}
OUTPUT = {"or2": "X", "and2": "X", "mux2": "X", "nor2": "Y", "nand2": "Y", "inv": "Y", "a21oi": "Y"}

# Longest half-perimeter of a net, in um, by its driver, for the design's
# 0.75 ns transition limit at ss. The station and survivor registers are
# sdfxtp_1, which passes 0.75 ns from about 48 fF, or 170 um of routed wire,
# and a route runs about a fifth longer than its half-perimeter. The spare
# gates' inverting outputs are weaker than their buffered ones.
REACH = {"register": 150.0, "Y": 140.0, "X": 250.0}
PAIRINGS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]


def read_survey(path):
    slots, spares, pins = {}, [], {}
    for line in open(path):
        words = re.findall(r"\{[^}]*\}|\S+", line)
        words = [w.strip("{}") for w in words]
        if not words:
            continue
        kind = words[0]
        if kind == "survive":
            slot = int(words[1])
            slots[slot] = {"flop": words[2], "net": words[3], "at": (float(words[4]), float(words[5])),
                           "loads": [], "scan": [], "pattern": {}}
        elif kind in ("load", "scan"):
            slots[int(words[1])][kind + ("s" if kind == "load" else "")].append(
                (words[2], words[3], (float(words[4]), float(words[5]))))
        elif kind == "pattern":
            slots[int(words[1])]["pattern"][int(words[2])] = {
                "flop": words[3], "net": words[4], "at": (float(words[5]), float(words[6]))}
        elif kind == "pin":
            pins.setdefault(words[1], []).append((float(words[4]), float(words[5])))
        elif kind == "spare":
            if words[5] == "1":
                spares.append({"cluster": int(words[1]), "kind": words[2], "name": words[3],
                               "at": (float(words[6]), float(words[7]))})
        else:
            sys.exit(f"assign.py: a line of the survey is not read: {line.strip()}")
    if sorted(slots) != list(range(8)) or any(len(s["pattern"]) != 4 for s in slots.values()):
        sys.exit("assign.py: the survey lacks a slot or a station bit")
    for slot in slots.values():
        if not slot["loads"]:
            sys.exit(f"assign.py: {slot['net']} has no load to take over")
    return slots, spares, pins


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# An OR or a NOR of two station bits can be built from more than one kind:
# a mux2 selecting its own select (S and A1 on one net) is an OR, and an
# a21oi with A1 and A2 on one net is a NOR.
PAIR_GATES = {
    "or": [("or2", lambda x, y: {"A": x, "B": y}), ("mux2", lambda x, y: {"S": x, "A1": x, "A0": y})],
    "nor": [("nor2", lambda x, y: {"A": x, "B": y}), ("a21oi", lambda x, y: {"A1": x, "A2": x, "B1": y})],
}


def expand(form):
    """Each way of building a form's OR and NOR gates."""
    gates = FORMS[form]
    pairs = [i for i, g in enumerate(gates) if g[1] in PAIR_GATES]
    for choice in itertools.product(*(PAIR_GATES[gates[i][1]] for i in pairs)):
        built = []
        for i, (role, kind, inputs) in enumerate(gates):
            if kind in PAIR_GATES:
                kind, wiring = choice[pairs.index(i)]
                inputs = wiring(*inputs)
            built.append((role, kind, inputs))
        yield built


def slot_options(slot, spares_by_kind, pins):
    """Every form, pairing and choice of spares for one slot, with its cost."""
    options = []
    survive = slot["at"]
    loads = [load[2] for load in slot["loads"]]
    for form in FORMS:
        for gates in expand(form):
            kinds = [g[1] for g in gates]
            candidates = [spares_by_kind.get(kind, []) for kind in kinds]
            # near spares only: the six closest of each kind to the slot's registers
            for pairing in PAIRINGS:
                bits = {name: slot["pattern"][index] for name, index in zip("abcd", pairing[0] + pairing[1])}
                centre = [survive] + [b["at"] for b in bits.values()]
                cx = sum(p[0] for p in centre) / len(centre)
                cy = sum(p[1] for p in centre) / len(centre)
                near = [sorted(c, key=lambda s: abs(s["at"][0] - cx) + abs(s["at"][1] - cy))[:8] for c in candidates]
                for chosen in itertools.product(*near):
                    if len({s["name"] for s in chosen}) < len(chosen):
                        continue
                    cost = route_cost(gates, chosen, bits, slot, pins, loads)
                    if cost is None:
                        continue
                    options.append((cost, form, pairing, gates, chosen))
    options.sort(key=lambda option: option[0])
    return options


def route_cost(gates, chosen, bits, slot, pins, loads):
    at = {g[0]: s["at"] for g, s in zip(gates, chosen)}
    sinks = {}
    for (role, kind, inputs), spare in zip(gates, chosen):
        for pin, source in inputs.items():
            sinks.setdefault(source, []).append(spare["at"])
    kinds = {g[0]: g[1] for g in gates}
    cost = 0.0
    for source, points in sinks.items():
        if source == "low":
            continue
        if source == "s":
            # the survivor bit keeps its scan load and gains the gates
            existing = [slot["at"]] + [scan[2] for scan in slot["scan"]]
            reach = REACH["register"]
        elif source in bits:
            existing = [bits[source]["at"]] + pins.get(bits[source]["net"], [])
            reach = REACH["register"]
        else:
            existing = [at[source]]
            reach = REACH[OUTPUT[kinds[source]]]
        length = hpwl(existing + points)
        if length > reach:
            return None
        cost += length - (hpwl(existing) if source in bits or source == "s" else 0.0)
    length = hpwl([at["result"]] + loads)
    if length > REACH[OUTPUT[kinds["result"]]]:
        return None
    return cost + length


def most_served(order, options):
    """The largest set of slots whose ways share no spare."""
    best = []

    def search(depth, used, served):
        nonlocal best
        if len(served) + len(order) - depth <= len(best):
            return
        if depth == len(order):
            best = list(served)
            return
        k = order[depth]
        for option in options[k]:
            names = {spare["name"] for spare in option[4]}
            if not names & used:
                search(depth + 1, used | names, served + [k])
        search(depth + 1, used, served)

    search(0, set(), [])
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--reach", nargs=3, type=float, metavar=("REGISTER", "Y", "X"),
                        help="longest half-perimeters in um, in place of the limits above")
    args = parser.parse_args()
    if args.reach:
        REACH.update(zip(("register", "Y", "X"), args.reach))
    print(f"assign.py: reach {REACH['register']:.0f} um from a register, {REACH['Y']:.0f} um from an "
          f"inverting spare output, {REACH['X']:.0f} um from a buffered one")

    slots, spares, pins = read_survey(args.survey)
    spares_by_kind = {}
    for spare in spares:
        spares_by_kind.setdefault(spare["kind"], []).append(spare)
    options = {}
    for k, slot in slots.items():
        distinct = {}
        for option in slot_options(slot, spares_by_kind, pins):
            distinct.setdefault(frozenset(spare["name"] for spare in option[4]), option)
        options[k] = sorted(distinct.values(), key=lambda option: option[0])
        print(f"assign.py: slot {k} can be built in {len(options[k])} ways within reach")

    # Exact search: slots with the fewest ways first, each spare used once,
    # the least added wire kept.
    order = sorted(slots, key=lambda k: len(options[k]))
    best = [None]

    def search(depth, used, total, picked):
        if best[0] is not None and total >= best[0][0]:
            return
        if depth == len(order):
            best[0] = (total, dict(picked))
            return
        k = order[depth]
        for option in options[k]:
            names = {spare["name"] for spare in option[4]}
            if names & used:
                continue
            picked[k] = option
            search(depth + 1, used | names, total + option[0], picked)
            del picked[k]

    search(0, set(), 0.0, {})
    best = best[0]
    if best is None:
        served = most_served(order, options)
        print(f"assign.py: at most {len(served)} slots can be served at once, for example slots "
              f"{' '.join(map(str, sorted(served)))}")
        sys.exit("assign.py: the free spares within reach do not serve all eight slots")

    with open(args.map, "w") as out:
        out.write(f"# spare gates for the release 1.1 change, {best[0]:.0f} um of added wire in all\n")
        for k in sorted(slots):
            cost, form, pairing, gates, chosen = best[1][k]
            slot = slots[k]
            bits = {name: slot["pattern"][index] for name, index in zip("abcd", pairing[0] + pairing[1])}
            out.write(f"slot {k} {form} stations {''.join(map(str, pairing[0] + pairing[1]))} wire {cost:.0f}\n")
            for (role, kind, inputs), spare in zip(gates, chosen):
                net = f"shown_slot{k}" if role == "result" else f"slot{k}_{role}"
                connections = []
                for pin, source in inputs.items():
                    if source == "s":
                        connections.append(f"{pin}=net:{slot['net']}")
                    elif source in bits:
                        connections.append(f"{pin}=net:{bits[source]['net']}")
                    elif source == "low":
                        connections.append(f"{pin}=low")
                    else:
                        connections.append(f"{pin}=new:slot{k}_{source}")
                out.write(f"gate {k} {spare['name']} cluster {spare['cluster']} at {spare['at'][0]:.1f} "
                          f"{spare['at'][1]:.1f} {OUTPUT[kind]}=new:{net} {' '.join(connections)}\n")
            for name, pin, place in slot["loads"]:
                out.write(f"move {k} {name} {pin} net:{slot['net']} new:shown_slot{k}\n")
    print(f"assign.py: eight slots on spares, {best[0]:.0f} um of added wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
