#!/usr/bin/env python3
"""Choose spare gates for the release 1.1 change of the sector partition.

Each output lane's station bits 9:6 are already zero unless the lane shows
a survivor, so their OR is the lane's new valid bit. The lane's other bits
take their selects from the survivor logic; at each cut that the survey
found, the select is anded with that OR. An OR of the four station bits
takes a gate for each pair and one to combine them; an a21oi with A1 and A2
on one net serves as a NOR, and a mux2 whose select drives A1 as an OR.
Spares are chosen for the least added wire (half-perimeter), each spare
once and every net within its driver's reach, and the choice is written as
a map that the edit step applies.
"""

import argparse
import itertools
import re
import sys

# output pin of each kind, and whether it is buffered (X) or not (Y)
PIN = {"or2": "X", "and2": "X", "mux2": "X", "nor2": "Y", "nand2": "Y", "inv": "Y", "a21oi": "Y", "xor2": "X"}
OUTPUT = {"or2": "X", "and2": "X", "mux2": "X", "nor2": "Y", "nand2": "Y", "inv": "Y", "a21oi": "Y", "xor2": "Y"}

# Largest load of each driver that keeps its transition within the design's
# 0.75 ns at ss, in fF: 95% of the value from the kit's ss tables
# at an input transition of 0.3 ns. The station gates are a22o_1.
LOAD = {"and2": 88.3, "or2": 89.3, "mux2": 87.4, "nor2": 39.9, "nand2": 86.6, "inv": 99.1, "a21oi": 35.5,
        "xor2": 20.5, "station": 46.5}


def load(points):
    """Estimated load of a net from its driver (first point) to its pins:
    0.2 fF a um of route and 2.4 fF a pin, the route taken as the
    half-perimeter, a quarter longer, and more for many pins, as the first
    routed runs showed."""
    route = hpwl(points) * (1.25 + 0.025 * len(points)) if len(points) > 1 else 0.0
    return 0.2 * route + 2.4 * (len(points) - 1)


def fits(kind, points):
    return load(points) <= LOAD[kind]


# A select net keeps its own strong driver; its new AND input must still
# lie near.
SELECT_REACH = 250.0

# Longest half-perimeter, in um, of the OR tree's two-pin and few-pin nets,
# by driver: about 170 um of route for the a22o_1 station gates, which load
# like the registers' sdfxtp_1 (about 48 fF), less for the spares'
# unbuffered outputs. The first routed run kept every such net within 0.75
# ns; its violations were on select nets with many loads, which the load
# estimate above judges.
REACH = {"station": 150.0, "Y": 140.0, "X": 250.0, "xor2": 100.0}


def within(kind, points):
    return hpwl(points) <= REACH[{"station": "station", "xor2": "xor2"}.get(kind, OUTPUT.get(kind, "X"))]

# a pair of station bits: kind, wiring and polarity of the output
PAIRS = [("or2", lambda x, y: {"A": x, "B": y}, True), ("mux2", lambda x, y: {"S": x, "A1": x, "A0": y}, True),
         ("nor2", lambda x, y: {"A": x, "B": y}, False), ("a21oi", lambda x, y: {"A1": x, "A2": x, "B1": y}, False)]
# the two pairs combined, by their polarity: kind, wiring and polarity of
# the lane's OR
COMBINES = {
    True: [("or2", lambda x, y: {"A": x, "B": y}, True), ("mux2", lambda x, y: {"S": x, "A1": x, "A0": y}, True),
           ("nor2", lambda x, y: {"A": x, "B": y}, False), ("a21oi", lambda x, y: {"A1": x, "A2": x, "B1": y}, False)],
    False: [("nand2", lambda x, y: {"A": x, "B": y}, True), ("and2", lambda x, y: {"A": x, "B": y}, False)],
}
# a select anded with the lane's OR, by the OR's polarity
ANDS = {
    True: [("and2", lambda s, z: {"A": s, "B": z}), ("mux2", lambda s, z: {"S": z, "A0": "low", "A1": s})],
    False: [("mux2", lambda s, z: {"S": z, "A0": s, "A1": "low"})],
}
# or, with the OR positive, a NAND (an a21oi with B1 on its tie is one)
# followed by an inverter (an xor2 with B on its tie's high output is one)
NANDS = [("nand2", lambda s, z: {"A": s, "B": z}), ("a21oi", lambda s, z: {"A1": s, "A2": z, "B1": "low"})]
INVERTERS = [("inv", lambda x: {"A": x}), ("xor2", lambda x: {"A": x, "B": "high"})]
PAIRINGS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]
NEAREST = 6
CHOICES = 10
STEPS = 20000
TREES = 1500
AND_CACHE = {}


def words_of(line):
    return [w.strip("{}") for w in re.findall(r"\{[^}]*\}|\S+", line)]


def read_survey(path):
    lanes, spares = {}, []
    for line in open(path):
        words = words_of(line)
        if not words:
            continue
        kind = words[0]
        if kind == "station":
            lane = lanes.setdefault(int(words[1]), {"stations": {}, "cuts": {}, "pins": {}})
            lane["stations"][int(words[2])] = {"gate": words[3], "net": words[4], "at": (float(words[5]), float(words[6]))}
        elif kind == "pin":
            for lane in lanes.values():
                if any(s["net"] == words[1] for s in lane["stations"].values()):
                    lane["pins"].setdefault(words[1], []).append((float(words[4]), float(words[5])))
        elif kind == "valid":
            lanes[int(words[1])]["valid"] = {"flop": words[2], "net": words[3], "at": (float(words[4]), float(words[5]))}
        elif kind == "cut":
            lanes[int(words[1])]["cuts"][words[2]] = {"at": (float(words[3]), float(words[4])), "moves": []}
        elif kind == "move":
            lanes[int(words[1])]["cuts"][words[4]]["moves"].append((words[2], words[3], (float(words[5]), float(words[6]))))
        elif kind == "spare":
            if words[5] == "1":
                spares.append({"cluster": int(words[1]), "kind": words[2], "name": words[3],
                               "at": (float(words[6]), float(words[7]))})
        else:
            sys.exit(f"assign.py: a line of the survey is not read: {line.strip()}")
    if sorted(lanes) != list(range(4)) or any(len(lane["stations"]) != 4 or "valid" not in lane
                                             for lane in lanes.values()):
        sys.exit("assign.py: the survey lacks a lane, a station bit or a valid bit")
    return lanes, spares


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(spares, kind, place, used):
    found = [s for s in spares if s["kind"] == kind and s["name"] not in used]
    return sorted(found, key=lambda s: distance(s["at"], place))[:NEAREST]


def station_cost(lane, bit, spare):
    """Added wire of a station bit's net with one more pin, or None."""
    existing = [bit["at"]] + lane["pins"].get(bit["net"], [])
    if not within("station", existing + [spare["at"]]):
        return None
    return hpwl(existing + [spare["at"]]) - hpwl(existing)


def centre_of(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def lane_options(lane, spares):
    """Every OR tree of one lane within reach, with its ANDs, and its cost."""
    trees = []
    stations = lane["stations"]

    # An OR or NOR of two station bits, named role: one gate, or a nand2 of
    # the two bits each inverted (an xor2 with B on its tie's high output
    # inverts too). Each choice is its cost, its gates, its polarity and the
    # gate that gives the result.
    def pair_choices(bits, role, used=()):
        choices = []
        centre = centre_of([b["at"] for b in bits])
        for kind, wiring, positive in PAIRS:
            for spare in nearest(spares, kind, centre, used):
                costs = [station_cost(lane, b, spare) for b in bits]
                if None not in costs:
                    choices.append((sum(costs), [(role, kind, wiring(bits[0]["net"], bits[1]["net"]), spare)],
                                    positive, spare, kind))
        for nand in nearest(spares, "nand2", centre, used):
            inverted = []
            for index, bit in enumerate(bits):
                found = []
                for inv_kind, inv_wiring in INVERTERS:
                    for inverter in nearest(spares, inv_kind, bit["at"], set(used) | {nand["name"]}):
                        cost = station_cost(lane, bit, inverter)
                        between = distance(inverter["at"], nand["at"])
                        if cost is None or not within(inv_kind, [inverter["at"], nand["at"]]):
                            continue
                        found.append((cost + between, (f"{role}_{index}", inv_kind, inv_wiring(bit["net"]), inverter)))
                if not found:
                    break
                inverted.append(sorted(found, key=lambda f: f[0])[:2])
            else:
                for first, second in itertools.product(*inverted):
                    if first[1][3]["name"] == second[1][3]["name"]:
                        continue
                    gate = (role, "nand2", {"A": f"new:{role}_0", "B": f"new:{role}_1"}, nand)
                    choices.append((first[0] + second[0], [first[1], second[1], gate], True, nand, "nand2"))
        return choices

    def names(items):
        return [item[3]["name"] for item in items]

    # balanced: two pairs and a gate that combines them
    for pairing in PAIRINGS:
        near_choices = pair_choices([stations[i] for i in pairing[0]], "near")
        far_choices = pair_choices([stations[i] for i in pairing[1]], "far")
        for first, second in itertools.product(near_choices, far_choices):
            taken = names(first[1]) + names(second[1])
            if len(set(taken)) < len(taken) or first[2] != second[2]:
                continue
            feeds = [(first[3], first[4]), (second[3], second[4])]
            middle = centre_of([first[3]["at"], second[3]["at"]])
            for kind, wiring, positive in COMBINES[first[2]]:
                for combine in nearest(spares, kind, middle, taken):
                    trees.append((first[0] + second[0] + distance(middle, combine["at"]),
                                  (lane, first[1] + second[1], first[0] + second[0], feeds,
                                   wiring("new:near", "new:far"), kind, positive, combine, spares)))

    # chain: an OR of a pair, then of a third bit, then of the last, so that
    # a bit that no other lies near joins at the end
    for order in itertools.permutations(range(4)):
        if order[0] > order[1]:
            continue
        a, b, c, d = (stations[i] for i in order)
        for first in pair_choices([a, b], "near"):
            if not first[2]:
                continue
            for kind2, wiring2, positive2 in PAIRS[:2]:
                for second in nearest(spares, kind2, c["at"], names(first[1])):
                    cost_c = station_cost(lane, c, second)
                    between = distance(first[3]["at"], second["at"])
                    if cost_c is None or not within(first[4], [first[3]["at"], second["at"]]):
                        continue
                    items = first[1] + [("far", kind2, wiring2("new:near", c["net"]), second)]
                    for kind, wiring, positive in COMBINES[True]:
                        for combine in nearest(spares, kind, d["at"], names(items)):
                            cost_d = station_cost(lane, d, combine)
                            if cost_d is None:
                                continue
                            trees.append((first[0] + cost_c + between + cost_d,
                                          (lane, items, first[0] + cost_c + between + cost_d,
                                           [(second, kind2)], wiring("new:far", d["net"]), kind, positive,
                                           combine, spares)))

    # The cheapest OR trees are finished with their ANDs.
    options = []
    for _, arguments in sorted(trees, key=lambda t: t[0])[:TREES]:
        options.extend(finish(*arguments))

    distinct = {}
    for option in sorted(options, key=lambda o: o[0]):
        distinct.setdefault(frozenset(g["spare"]["name"] for g in option[1]), option)
    return sorted(distinct.values(), key=lambda o: o[0])


def finish(lane, items, cost, feeds, inputs, kind, positive, combine, spares):
    """The rest of a lane's gates once its OR tree is chosen: every choice
    of its ANDs within reach."""
    gates = [{"role": role, "kind": gate_kind, "inputs": gate_inputs, "spare": spare}
             for role, gate_kind, gate_inputs, spare in items]
    gates.append({"role": "stations", "kind": kind, "inputs": inputs, "spare": combine})
    for spare, feed_kind in feeds:
        if not within(feed_kind, [spare["at"], combine["at"]]):
            return []
        cost += distance(spare["at"], combine["at"])
    used = {g["spare"]["name"] for g in gates}

    # The valid bit takes the OR itself, through an inverter when the tree
    # gives it inverted.
    stations_loads = []
    if positive:
        stations_loads.append(lane["valid"]["at"])
    else:
        inverters = nearest(spares, "inv", lane["valid"]["at"], used)
        if not inverters:
            return []
        inverter = inverters[0]
        length = distance(inverter["at"], lane["valid"]["at"])
        if not within("inv", [inverter["at"], lane["valid"]["at"]]):
            return []
        gates.append({"role": "valid", "kind": "inv", "inputs": {"A": "new:stations"}, "spare": inverter})
        used.add(inverter["name"])
        stations_loads.append(inverter["at"])
        cost += length

    # An AND at each cut that keeps every net within its driver's load: the
    # few best choices of each cut, in every combination.
    per_cut = []
    for index, (net, cut) in enumerate(sorted(lane["cuts"].items())):
        key = (id(cut), positive)
        if key not in AND_CACHE:
            AND_CACHE[key] = sorted(and_choices(cut, net, f"select{index}", positive, spares, set()),
                                    key=lambda c: c[0])
        choices = [c for c in AND_CACHE[key] if not {g["spare"]["name"] for g in c[1]} & used][:CHOICES]
        if not choices:
            return []
        per_cut.append(choices)

    results = []
    for combination in itertools.product(*per_cut):
        names = [gate["spare"]["name"] for choice in combination for gate in choice[1]]
        if len(set(names)) < len(names):
            continue
        variant = list(gates)
        stations_points = [combine["at"]] + stations_loads
        variant_cost = cost
        for choice_cost, parts in combination:
            variant.extend(parts)
            stations_points.extend(gate["spare"]["at"] for gate in parts if "new:stations" in gate["inputs"].values())
            variant_cost += choice_cost
        if not within(kind, stations_points):
            continue
        results.append((variant_cost + hpwl(stations_points), variant, positive))
    return results


def and_choices(cut, net, role, positive, spares, used):
    """Ways to and a cut's select with the lane's OR: one gate, or a NAND and
    an inverter, for all moved loads or for each half of them."""
    def single(moves, name):
        loads = [move[2] for move in moves]
        found = []
        for and_kind, and_wiring in ANDS[positive]:
            for spare in nearest(spares, and_kind, cut["at"], used):
                if hpwl([cut["at"], spare["at"]]) > SELECT_REACH or not fits(and_kind, [spare["at"]] + loads):
                    continue
                found.append((hpwl([cut["at"], spare["at"]]) + hpwl([spare["at"]] + loads),
                              [{"role": name, "kind": and_kind, "inputs": and_wiring(f"net:{net}", "new:stations"),
                                "spare": spare, "cut": net, "moves": moves}]))
        if positive:
            for nand_kind, nand_wiring in NANDS:
                for nand in nearest(spares, nand_kind, cut["at"], used):
                    if hpwl([cut["at"], nand["at"]]) > SELECT_REACH:
                        continue
                    for inv_kind, inv_wiring in INVERTERS:
                        for inverter in nearest(spares, inv_kind, nand["at"], used | {nand["name"]}):
                            if not within(nand_kind, [nand["at"], inverter["at"]]) or \
                                    not fits(inv_kind, [inverter["at"]] + loads):
                                continue
                            found.append((hpwl([cut["at"], nand["at"]]) + distance(nand["at"], inverter["at"]) +
                                          hpwl([inverter["at"]] + loads),
                                          [{"role": f"{name}_inverted", "kind": nand_kind,
                                            "inputs": nand_wiring(f"net:{net}", "new:stations"), "spare": nand},
                                           {"role": name, "kind": inv_kind,
                                            "inputs": inv_wiring(f"new:{name}_inverted"), "spare": inverter,
                                            "cut": net, "moves": moves}]))
        return sorted(found, key=lambda f: f[0])[:CHOICES]

    choices = single(cut["moves"], role)
    if len(cut["moves"]) >= 4:
        for axis in (0, 1):
            ordered = sorted(cut["moves"], key=lambda move: move[2][axis])
            half = len(ordered) // 2
            for first, second in itertools.product(single(ordered[:half], f"{role}a"),
                                                   single(ordered[half:], f"{role}b")):
                taken = [gate["spare"]["name"] for gate in first[1] + second[1]]
                if len(set(taken)) == len(taken):
                    choices.append((first[0] + second[0], first[1] + second[1]))
    return choices


def most_served(order, options):
    best = []
    steps = [0]

    def search(depth, used, served):
        nonlocal best
        steps[0] += 1
        if steps[0] > STEPS or len(served) + len(order) - depth <= len(best):
            return
        if depth == len(order):
            best = list(served)
            return
        k = order[depth]
        for option in options[k]:
            names = {g["spare"]["name"] for g in option[1]}
            if not names & used:
                search(depth + 1, used | names, served + [k])
        search(depth + 1, used, served)

    search(0, set(), [])
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    lanes, spares = read_survey(args.survey)
    options = {}
    for k, lane in lanes.items():
        options[k] = lane_options(lane, spares)[:1500]
        print(f"assign.py: lane {k} ({len(lane['cuts'])} cuts) can be built in {len(options[k])} ways within reach")

    # A first choice from the cheapest free option of each lane, in every
    # order of the lanes, bounds the search that follows. The search takes
    # lanes with the fewest ways first, each spare once, and stops after a
    # fixed number of steps with the best choice found.
    sets = {id(o): frozenset(g["spare"]["name"] for g in o[1]) for k in lanes for o in options[k]}

    def spares_of(option):
        return sets[id(option)]

    best = [None]
    for order in itertools.permutations(sorted(lanes)):
        used, total, picked = set(), 0.0, {}
        for k in order:
            option = next((o for o in options[k] if not spares_of(o) & used), None)
            if option is None:
                break
            picked[k] = option
            used |= spares_of(option)
            total += option[0]
        else:
            if best[0] is None or total < best[0][0]:
                best[0] = (total, picked)

    order = sorted(lanes, key=lambda k: len(options[k]))
    steps = [0]

    def search(depth, used, total, picked):
        steps[0] += 1
        if steps[0] > STEPS or (best[0] is not None and total >= best[0][0]):
            return
        if depth == len(order):
            best[0] = (total, dict(picked))
            return
        k = order[depth]
        for option in options[k]:
            if spares_of(option) & used:
                continue
            picked[k] = option
            search(depth + 1, used | spares_of(option), total + option[0], picked)
            del picked[k]

    if best[0] is not None:
        print(f"assign.py: first choice {best[0][0]:.0f} um of added wire")
    search(0, frozenset(), 0.0, {})
    print(f"assign.py: search {'stopped after' if steps[0] > STEPS else 'complete in'} {min(steps[0], STEPS)} steps")
    if best[0] is None:
        served = most_served(order, options)
        print(f"assign.py: at most {len(served)} lanes can be served at once")
        sys.exit("assign.py: the free spares within reach do not serve all four lanes")
    total, picked = best[0]

    with open(args.map, "w") as out:
        out.write(f"# spare gates for the release 1.1 change, {total:.0f} um of added wire in all\n")
        for k in sorted(lanes):
            cost, gates, positive = picked[k]
            lane = lanes[k]
            out.write(f"lane {k} gates {len(gates)} wire {cost:.0f}\n")
            for gate in gates:
                role = gate["role"]
                net = f"lane{k}_{role}"
                connections = []
                for pin, source in gate["inputs"].items():
                    if source in ("low", "high"):
                        connections.append(f"{pin}={source}")
                    elif source.startswith("new:"):
                        connections.append(f"{pin}=new:lane{k}_{source[4:]}")
                    else:
                        connections.append(f"{pin}={source}" if source.startswith("net:") else f"{pin}=net:{source}")
                spare = gate["spare"]
                out.write(f"gate {k} {spare['name']} cluster {spare['cluster']} at {spare['at'][0]:.1f} "
                          f"{spare['at'][1]:.1f} {PIN[gate['kind']]}=new:{net} {' '.join(connections)}\n")
                for name, pin, place in gate.get("moves", []):
                    out.write(f"move {k} {name} {pin} net:{gate['cut']} new:{net}\n")
            valid_net = f"lane{k}_stations" if positive else f"lane{k}_valid"
            out.write(f"move {k} {lane['valid']['flop']} D net:{lane['valid']['net']} new:{valid_net}\n")
    print(f"assign.py: four lanes on spares, {total:.0f} um of added wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
