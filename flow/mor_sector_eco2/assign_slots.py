#!/usr/bin/env python3
"""Choose spare gates for release 1.1 at the registers.

Each slot's result, survive & (pattern != 0), is built from four spare gates
near its c6_survive and c6_pattern registers, and the functional loads of
the survivor net move to it while the scan load stays. Every new net is held
within its driver's load at ss, and every register net within what its own
cell leaves after its present load. The choice with the least added wire is
written as a map for the edit step.
"""

import argparse
import itertools
import sys

from assign import LOAD, hpwl, words_of

# form: gates as (role, kind, inputs), the last giving the result. Inputs a
# and b are one pair of station bits, c and d the other, s the survivor bit
# and low the gate's own tie.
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

# An OR or a NOR of two station bits can be built from more than one kind:
# a mux2 selecting its own select (S and A1 on one net) is an OR, and an
# a21oi with A1 and A2 on one net is a NOR.
PAIR_GATES = {
    "or": [("or2", lambda x, y: {"A": x, "B": y}), ("mux2", lambda x, y: {"S": x, "A1": x, "A0": y})],
    "nor": [("nor2", lambda x, y: {"A": x, "B": y}), ("a21oi", lambda x, y: {"A1": x, "A2": x, "B1": y})],
}
PAIRINGS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]
OUTPUT = {"or2": "X", "and2": "X", "mux2": "X", "buf4": "X", "nor2": "Y", "nand2": "Y", "inv": "Y", "a21oi": "Y"}

# The buf_4 reaches 0.75 ns at ss at 173.3 fF and the registers' sdfxtp_1 at
# 50.5 fF (kit's tables, 0.3 ns input transition); 95% of each is allowed.
LIMIT = dict(LOAD, buf4=0.95 * 173.3)
REGISTER_LIMIT = {"sky130_fd_sc_hd__sdfxtp_1": 0.95 * 50.5}

# A pin added to a routed register net costs its input capacitance and its
# branch at 0.25 fF per um. Branches are taken from the register itself, or
# from a new pin nearer to it, never from the net's other loads, as the
# revision's clusters were placed by that reach.
WIRE_FF = 0.25

# A new net is routed at about 0.22 fF per um. The first routed run on the
# revision's database drew two-pin nets between clusters at up to 1.41
# times their half-perimeter, so a route is taken as 1.4 times it and a
# fortieth more for each pin. Each pin counts at its own input capacitance.
ROUTE_FF = 0.22
STEPS = 200_000
NEAREST = (4, 6, 12)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_load(driver, sinks):
    """Estimated load of a new net from its driver's place to its sinks,
    each a place and a capacitance."""
    points = [driver] + [place for place, _ in sinks]
    return ROUTE_FF * hpwl(points) * (1.4 + 0.025 * len(points)) + sum(cap for _, cap in sinks)


def read_survey(path):
    slots, nets, spares, cells = {}, {}, [], {}
    for line in open(path):
        words = words_of(line)
        if not words:
            continue
        kind = words[0]
        if kind == "survive":
            slots[int(words[1])] = {"flop": words[2], "net": words[3], "at": (float(words[4]), float(words[5])),
                                    "loads": [], "pattern": {}}
        elif kind == "present":
            nets[words[1]] = {"cell": words[2], "wire": float(words[3]), "pins": float(words[4])}
        elif kind == "load":
            slots[int(words[1])]["loads"].append((words[2], words[3], float(words[4]),
                                                  (float(words[5]), float(words[6]))))
        elif kind == "pattern":
            slots[int(words[1])]["pattern"][int(words[2])] = {
                "flop": words[3], "net": words[4], "at": (float(words[5]), float(words[6]))}
        elif kind in ("pin", "scan"):
            continue
        elif kind == "spare":
            if words[5] == "1":
                spares.append({"cluster": words[1], "kind": words[2], "name": words[3], "cell": words[4],
                               "at": (float(words[6]), float(words[7]))})
        elif kind == "cell":
            cells.setdefault(words[1], {})[words[2]] = float(words[3])
        else:
            sys.exit(f"assign_slots.py: a line of the survey is not read: {line.strip()}")
    if sorted(slots) != list(range(8)) or any(len(s["pattern"]) != 4 for s in slots.values()):
        sys.exit("assign_slots.py: the survey lacks a slot or a station bit")
    for slot in slots.values():
        if not slot["loads"]:
            sys.exit(f"assign_slots.py: {slot['net']} has no load to take over")
    for spare in spares:
        if spare["cell"] not in cells:
            sys.exit(f"assign_slots.py: the survey gives no input capacitance of {spare['cell']}")
        spare["pins"] = cells[spare["cell"]]
    return slots, nets, spares


def register_nets(slot, nets):
    """The slot's five register nets as the change leaves them, with the
    load left for new pins. The survivor net keeps its whole present wire,
    although its branches to the moved loads go, so its budget errs low."""
    found = {}
    for key, register in [("s", slot)] + [(str(i), slot["pattern"][i]) for i in range(4)]:
        net = nets.get(register["net"])
        if net is None:
            sys.exit(f"assign_slots.py: the survey gives no present load for {register['net']}")
        if net["cell"] not in REGISTER_LIMIT:
            sys.exit(f"assign_slots.py: {register['flop']} is a {net['cell']}, whose load limit is not known")
        present = net["wire"] + net["pins"]
        if key == "s":
            present -= sum(load_[2] for load_ in slot["loads"])
        found[key] = {"net": register["net"], "present": present, "points": [register["at"]],
                      "budget": REGISTER_LIMIT[net["cell"]] - present}
    return found


def branch_load(existing, sinks):
    """Load and wire that new sinks, each a place and a capacitance, add to
    a register net, nearest first."""
    points = list(existing)
    pending = [place for place, _ in sinks]
    wire = 0.0
    while pending:
        length, index = min((min(distance(p, q) for q in points), i) for i, p in enumerate(pending))
        wire += length
        points.append(pending.pop(index))
    return sum(cap for _, cap in sinks) + WIRE_FF * wire, wire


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


def within_reach(net, cap, place):
    return cap + WIRE_FF * min(distance(place, q) for q in net["points"]) <= net["budget"] + 1e-9


def pin_caps(spare, inputs, source):
    """Capacitance of a gate's pins on one of its sources."""
    return sum(spare["pins"][pin] for pin, name in inputs.items() if name == source)


def centre_of(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def slot_options(slot, registers, spares_by_kind, nearest):
    """Every form, pairing and choice of free spares for one slot that keeps
    each net within its limit, the cheapest for each set of spares. Each
    gate is taken from the nearest free spares of its kind that can serve it:
    to its station bits for a pair gate, to the survivor register for a gate
    that it feeds, and to the slot's registers for the others.

    A station bit whose pair gate lies out of its reach may come through a
    buf4 (a relay) within its reach, but each pair gate must be fed directly
    by one of its bits. Where the result gate cannot drive the moved loads, a
    buf4 may drive them for it."""
    loads = [(load_[3], load_[2]) for load_ in slot["loads"]]
    load_places = [place for place, _ in loads]
    relays = spares_by_kind.get("buf4", [])
    middle = centre_of([slot["at"]] + [bit["at"] for bit in slot["pattern"].values()])
    found = {}
    cut = [False]

    def closest(pool, place):
        return sorted(pool, key=lambda spare: distance(spare["at"], place))[:nearest]

    for form in FORMS:
        for gates in expand(form):
            roles = {g[0]: g for g in gates}
            sinks = {}
            for role, kind, inputs in gates:
                for pin, source in inputs.items():
                    sinks.setdefault(source, []).append((role, pin))

            for pairing in PAIRINGS:
                bit_of = dict(zip("abcd", pairing[0] + pairing[1]))

                # candidates of each gate: those that reach a station bit,
                # the survivor or a candidate of each gate that drives it
                pools = {}
                for role, kind, inputs in gates:
                    sources = list(inputs.values())
                    bits = sorted(set(x for x in sources if x in bit_of))
                    pool = spares_by_kind.get(kind, [])
                    if bits:
                        pool = [s for s in pool if any(within_reach(registers[str(bit_of[x])],
                                                                    pin_caps(s, inputs, x), s["at"]) for x in bits)]
                        place = centre_of([slot["pattern"][bit_of[x]]["at"] for x in bits])
                    elif "s" in sources:
                        pool = [s for s in pool if within_reach(registers["s"], pin_caps(s, inputs, "s"), s["at"])]
                        place = slot["at"]
                    else:
                        place = middle
                    for source in set(sources) & set(pools):
                        pool = [s for s in pool if any(
                            net_load(d["at"], [(s["at"], pin_caps(s, inputs, source))]) <= LIMIT[roles[source][1]]
                            for d in pools[source])]
                    cut[0] = cut[0] or len(pool) > nearest
                    pools[role] = closest(pool, place)
                relay_pools = {}
                for x, station in bit_of.items():
                    pool = [r for r in relays if within_reach(registers[str(station)], r["pins"]["A"], r["at"])]
                    cut[0] = cut[0] or len(pool) > nearest
                    relay_pools[x] = closest(pool, slot["pattern"][station]["at"])

                def placed_sinks(source, placed):
                    return [(placed[r]["at"], placed[r]["pins"][pin]) for r, pin in sinks.get(source, [])
                            if r in placed]

                def net_fits(role, placed):
                    """The new net of a placed gate, with the sinks placed so far."""
                    return net_load(placed[role]["at"], placed_sinks(role, placed)) <= LIMIT[roles[role][1]]

                def extend(index, placed, relay_of, used):
                    if index == len(gates):
                        yield dict(placed), dict(relay_of)
                        return
                    role, kind, inputs = gates[index]
                    sources = list(inputs.values())
                    bits = sorted(set(x for x in sources if x in bit_of))
                    for spare in pools[role]:
                        if spare["name"] in used:
                            continue
                        placed[role] = spare
                        ok = all(net_fits(r, placed) for r in set(sources) if r in roles)
                        if ok and "s" in sources:
                            added = branch_load(registers["s"]["points"], placed_sinks("s", placed))[0]
                            ok = added <= registers["s"]["budget"] + 1e-9
                        if not ok:
                            del placed[role]
                            continue
                        # each station bit directly or through a relay
                        ways = []
                        for x in bits:
                            cap = pin_caps(spare, inputs, x)
                            if within_reach(registers[str(bit_of[x])], cap, spare["at"]):
                                ways.append([None])
                            else:
                                ways.append([r for r in relay_pools[x] if r["name"] not in used
                                             and r["name"] != spare["name"]
                                             and net_load(r["at"], [(spare["at"], cap)]) <= LIMIT["buf4"]])
                        for choice in itertools.product(*ways):
                            if bits and None not in choice:
                                continue
                            names = [r["name"] for r in choice if r is not None]
                            if len(set(names)) < len(names):
                                continue
                            for x, relay in zip(bits, choice):
                                if relay is not None:
                                    relay_of[x] = relay
                            yield from extend(index + 1, placed, relay_of, used | {spare["name"]} | set(names))
                            for x in bits:
                                relay_of.pop(x, None)
                        del placed[role]

                for placed, relay_of in extend(0, {}, {}, frozenset()):
                    result = placed["result"]
                    result_kind = roles["result"][1]
                    result_ways = []
                    if net_load(result["at"], loads) <= LIMIT[result_kind]:
                        result_ways.append(None)
                    else:
                        taken = {s["name"] for s in placed.values()} | {r["name"] for r in relay_of.values()}
                        result_ways = [r for r in relays if r["name"] not in taken
                                       and net_load(result["at"], [(r["at"], r["pins"]["A"])]) <= LIMIT[result_kind]
                                       and net_load(r["at"], loads) <= LIMIT["buf4"]]
                        cut[0] = cut[0] or len(result_ways) > nearest
                        result_ways = closest(result_ways, centre_of(load_places))
                    for driver in result_ways:
                        cost = option_cost(registers, gates, sinks, bit_of, placed, relay_of, driver, load_places)
                        names = frozenset([s["name"] for s in placed.values()] +
                                          [r["name"] for r in relay_of.values()] +
                                          ([driver["name"]] if driver else []))
                        if names not in found or cost < found[names][0]:
                            found[names] = (cost, form, pairing, gates, dict(placed), dict(relay_of), driver)
    options = sorted(found.values(), key=lambda option: (option[0], sorted(s["name"] for s in option[4].values())))
    return options, cut[0]


def option_cost(registers, gates, sinks, bit_of, placed, relay_of, driver, loads):
    """Added wire in um: branches of the register nets and the half-perimeter
    of every new net."""
    cost = branch_load(registers["s"]["points"], [(placed[r]["at"], 0.0) for r, _ in sinks.get("s", [])])[1]
    for x, station in bit_of.items():
        users = [placed[r]["at"] for r, _ in sinks.get(x, [])]
        if x in relay_of:
            cost += branch_load(registers[str(station)]["points"], [(relay_of[x]["at"], 0.0)])[1]
            cost += hpwl([relay_of[x]["at"]] + users)
        else:
            cost += branch_load(registers[str(station)]["points"], [(place, 0.0) for place in users])[1]
    for role, _, _ in gates:
        if role == "result":
            if driver is None:
                cost += hpwl([placed[role]["at"]] + loads)
            else:
                cost += hpwl([placed[role]["at"], driver["at"]]) + hpwl([driver["at"]] + loads)
        else:
            cost += hpwl([placed[role]["at"]] + [placed[r]["at"] for r, _ in sinks.get(role, [])])
    return cost


def spares_of(option):
    names = {spare["name"] for spare in option[4].values()} | {relay["name"] for relay in option[5].values()}
    return names | ({option[6]["name"]} if option[6] else set())


def most_served(order, options, sets):
    """The largest set of slots whose ways share no spare."""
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
            if not sets[id(option)] & used:
                search(depth + 1, used | sets[id(option)], served + [k])
        search(depth + 1, used, served)

    search(0, frozenset(), [])
    return best, steps[0] <= STEPS


def least_wire(order, options, sets):
    """Exact search: slots with the fewest ways first, each spare used once,
    the least added wire kept. Each slot's cheapest way that is still free
    bounds what the remaining slots can cost."""
    best = [None]
    steps = [0]

    def floor(depth, used):
        total = 0.0
        for k in order[depth:]:
            option = next((o for o in options[k] if not sets[id(o)] & used), None)
            if option is None:
                return None
            total += option[0]
        return total

    def search(depth, used, total, picked):
        steps[0] += 1
        if steps[0] > STEPS:
            return
        rest = floor(depth, used)
        if rest is None or (best[0] is not None and total + rest >= best[0][0]):
            return
        if depth == len(order):
            best[0] = (total, dict(picked))
            return
        k = order[depth]
        for option in options[k]:
            if sets[id(option)] & used:
                continue
            picked[k] = option
            search(depth + 1, used | sets[id(option)], total + option[0], picked)
            del picked[k]

    search(0, frozenset(), 0.0, {})
    return best[0], steps[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    slots, nets, spares = read_survey(args.survey)
    spares_by_kind = {}
    for spare in spares:
        spares_by_kind.setdefault(spare["kind"], []).append(spare)
    clusters = sorted({spare["cluster"] for spare in spares})
    print(f"assign_slots.py: {len(spares)} free spare gates in {len(clusters)} clusters, "
          f"{sum(1 for c in clusters if c.startswith('spare2_'))} of them the revision's")
    limits = ", ".join(f"{cell.split('__')[-1]} {limit:.1f} fF" for cell, limit in REGISTER_LIMIT.items())
    print(f"assign_slots.py: register limit {limits}, a new branch {WIRE_FF} fF per um; "
          f"new nets {ROUTE_FF} fF per um of route")

    registers = {k: register_nets(slot, nets) for k, slot in sorted(slots.items())}
    for k in sorted(slots):
        present = " ".join(f"{registers[k][key]['present']:.1f}" for key in ("s", "0", "1", "2", "3"))
        print(f"assign_slots.py: slot {k} present load {present} fF (survivor after the move, stations 0 to 3)")

    # Each gate is first sought among the few nearest spares of its kind
    # that can serve it, and the choice widened while it serves too few
    # slots. Where no slot had more spares to offer, the ways are complete.
    for nearest in NEAREST:
        found = {k: slot_options(slot, registers[k], spares_by_kind, nearest) for k, slot in sorted(slots.items())}
        options = {k: found[k][0] for k in found}
        complete = not any(found[k][1] for k in found)
        print(f"assign_slots.py: each gate from "
              f"{'every free spare' if complete else f'the {nearest} nearest free spares'} of its kind that can serve it")
        print("assign_slots.py: ways within the limits by slot: " +
              " ".join(str(len(options[k])) for k in sorted(slots)))
        sets = {id(option): frozenset(spares_of(option)) for k in slots for option in options[k]}
        order = sorted(slots, key=lambda k: len(options[k]))
        best, steps = least_wire(order, options, sets)
        if steps <= STEPS:
            print(f"assign_slots.py: search complete in {steps} steps")
        else:
            floor = sum(options[k][0][0] for k in slots if options[k])
            print(f"assign_slots.py: search stopped after {STEPS} steps, the best choice found is kept; "
                  f"no choice can take less than {floor:.0f} um")
        if best is not None or complete:
            break
    if best is None:
        served, exact = most_served(order, options, sets)
        print(f"assign_slots.py: at most {len(served)} slots can be served at once, for example slots "
              f"{' '.join(map(str, sorted(served)))}" + ("" if exact else " (search stopped early)"))
        sys.stdout.flush()
        sys.exit("assign_slots.py: the free spares within the load limits do not serve all eight slots")
    total, picked = best

    with open(args.map, "w") as out:
        out.write(f"# spare gates for release 1.1 at the registers, {total:.0f} um of added wire in all\n")
        for k in sorted(slots):
            cost, form, pairing, gates, placed, relay_of, driver = picked[k]
            slot = slots[k]
            bit_of = dict(zip("abcd", pairing[0] + pairing[1]))
            stations = "".join(map(str, pairing[0] + pairing[1]))
            out.write(f"slot {k} {form} stations {stations} wire {cost:.0f} gates {len(sets[id(picked[k])])}\n")
            result_net = f"slot{k}_result" if driver else f"shown_slot{k}"
            for x, relay in sorted(relay_of.items()):
                station = slot["pattern"][bit_of[x]]
                out.write(gate_line(k, relay, "buf4", f"slot{k}_relay{bit_of[x]}", {"A": f"net:{station['net']}"}))
            for role, kind, inputs in gates:
                connections = {}
                for pin, source in inputs.items():
                    if source == "s":
                        connections[pin] = f"net:{slot['net']}"
                    elif source in relay_of:
                        connections[pin] = f"new:slot{k}_relay{bit_of[source]}"
                    elif source in bit_of:
                        connections[pin] = f"net:{slot['pattern'][bit_of[source]]['net']}"
                    elif source == "low":
                        connections[pin] = "low"
                    else:
                        connections[pin] = f"new:slot{k}_{source}"
                net = result_net if role == "result" else f"slot{k}_{role}"
                out.write(gate_line(k, placed[role], kind, net, connections))
            if driver:
                out.write(gate_line(k, driver, "buf4", f"shown_slot{k}", {"A": f"new:{result_net}"}))
            for name, pin, _, _ in slot["loads"]:
                out.write(f"move {k} {name} {pin} net:{slot['net']} new:shown_slot{k}\n")
    used = sum(len(sets[id(option)]) for option in picked.values())
    print(f"assign_slots.py: eight slots on {used} spares, {total:.0f} um of added wire")
    return 0


def gate_line(k, spare, kind, net, connections):
    pins = " ".join(f"{pin}={source}" for pin, source in connections.items())
    return (f"gate {k} {spare['name']} cluster {spare['cluster']} at {spare['at'][0]:.1f} {spare['at'][1]:.1f} "
            f"{OUTPUT[kind]}=new:{net} {pins}\n")


if __name__ == "__main__":
    sys.exit(main())
