#!/usr/bin/env python3
"""The reach rule's load estimate against the extraction, net by net, for
the register nets that a routed metal change tapped.

Two routed databases of one level are compared: the start and the change
made on it. A register output net that gained pins is a tap. For each, the
rule's estimate of the added load (the largest spare input, and 0.25 fF per
um of half-perimeter from the register's centre to the farthest new gate's)
is set against the increase of the net's extracted load, wire and new pins.
The check fails when an estimate falls short by more than the share of the
register's limit that the rule keeps in hand (5%), or when no tap is found.

It also gives the wire per um of half-perimeter, measured from the
register's output pin to the new input pin, on the nets that gained one pin
and lost none (single taps): the median and the 90th percentile.
"""

import argparse
import sys

import spare_reach as reach
import spare_survey as survey_pins


def read(def_path, spef_path, macros):
    design = reach.read_def(def_path, macros)
    spef_design, wire = reach.read_spef(spef_path)
    if spef_design != design["design"]:
        raise reach.ReadError(f"SPEF {spef_path} describes {spef_design}, not {design['design']}")
    return design, wire


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the change, routed")
    parser.add_argument("--spef", required=True, help="the change's slow SPEF")
    parser.add_argument("--liberty", required=True, help="the slow cell Liberty")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="net by net list")
    args = parser.parse_args()

    try:
        _, macros = reach.read_lef(args.lef)
        centres = survey_pins.read_pin_shapes(args.lef)
        library = reach.read_liberty(args.liberty)
        cells = library["cells"]
        start, start_wire = read(args.start_def, args.start_spef, macros)
        change, change_wire = read(args.def_file, args.spef, macros)
        level = reach.read_level(args.def_file, args.lef, args.liberty, args.spef)
    except reach.ReadError as error:
        print(f"FAIL  spare_taps: {error}")
        return 1

    components = change["components"]
    flops = {flop.name: flop for flop in level.flops}
    rows = []
    for net, connections in sorted(change["nets"].items()):
        before = start["nets"].get(net)
        if before is None:
            continue
        added = sorted(set(connections) - set(before))
        if not added:
            continue
        drivers = [(inst, pin) for inst, pin in connections if inst in flops and pin == flops[inst].pin]
        if not drivers:
            continue
        inst, pin = drivers[0]
        flop = flops[inst]
        register = components[inst]
        centre = register.centre
        out_pin = survey_pins.pin_place(register, pin, centres, macros)
        removed = set(before) - set(connections)
        pins_ff = 0.0
        centre_um = pin_um = 0.0
        for gate, gate_pin in added:
            if gate == "PIN":
                continue
            component = components[gate]
            capacitance = cells[component.master].pins[gate_pin]["capacitance"]
            pins_ff += capacitance
            centre_um = max(centre_um, survey_pins.manhattan(centre, component.centre))
            pin_um = max(pin_um, survey_pins.manhattan(out_pin, survey_pins.pin_place(component, gate_pin, centres,
                                                                                     macros)))
        for gate, gate_pin in removed:
            if gate != "PIN":
                pins_ff -= cells[components[gate].master].pins[gate_pin]["capacitance"]
        key = reach.plain(net)
        if key not in start_wire or key not in change_wire:
            print(f"FAIL  spare_taps: {key} has no D_NET in one of the SPEF files")
            return 1
        wire_ff = change_wire[key] - start_wire[key]
        estimate = level.new_pin_ff * len(added) + reach.FF_PER_UM * centre_um
        rows.append({"net": key, "kind": flop.kind, "added": len(added), "removed": len(removed),
                     "pins": pins_ff, "wire": wire_ff, "increase": wire_ff + pins_ff, "estimate": estimate,
                     "centre": centre_um, "pin": pin_um, "limit": flop.limit_ff / reach.LIMIT_SHARE})

    if not rows:
        print("FAIL  spare_taps: no register net gained a pin")
        return 1

    with open(args.report, "w") as handle:
        handle.write("# register nets tapped by the change: pins added and removed, added pin load, wire increase, "
                     "total increase and the rule's estimate (fF), half-perimeter centre to centre and pin to pin "
                     "(um)\n")
        handle.write("net kind added removed pins_ff wire_ff increase_ff estimate_ff centre_um pin_um\n")
        for row in rows:
            handle.write(f"{row['net']} {row['kind']} {row['added']} {row['removed']} {row['pins']:.2f} "
                         f"{row['wire']:.2f} {row['increase']:.2f} {row['estimate']:.2f} {row['centre']:.1f} "
                         f"{row['pin']:.1f}\n")

    short = [row for row in rows if row["increase"] - row["estimate"] > (1 - reach.LIMIT_SHARE) * row["limit"]]
    low = max(rows, key=lambda row: row["increase"] - row["estimate"])
    mean_high = sum(row["estimate"] - row["increase"] for row in rows) / len(rows)
    print(f"spare_taps: {len(rows)} register nets tapped, {sum(1 for r in rows if r['removed'])} of them also lost "
          f"pins")
    print(f"rule estimate against extraction: at most {low['increase'] - low['estimate']:.1f} fF low "
          f"({low['net']}, {low['estimate']:.1f} fF estimated, {low['increase']:.1f} fF extracted), "
          f"{mean_high:.1f} fF high on average")
    single = [row for row in rows if row["added"] == 1 and row["removed"] == 0 and row["pin"] >= 10.0]
    if single:
        ratios = [row["wire"] / row["pin"] for row in single]
        print(f"wire per um of half-perimeter, output pin to new pin, on {len(single)} single taps of 10 um or more: "
              f"median {reach.percentile(ratios, 0.5):.3f}, 90th percentile {reach.percentile(ratios, 0.9):.3f}, "
              f"largest {max(ratios):.3f} fF")
    else:
        print("note  no single tap of 10 um or more, so no wire per um is given")
    if short:
        for row in short:
            print(f"  short  {row['net']}: {row['estimate']:.1f} fF estimated, {row['increase']:.1f} fF extracted, "
                  f"limit {row['limit']:.1f} fF")
        print(f"FAIL  spare_taps: {len(short)} of {len(rows)} estimates fall short by more than "
              f"{100 * (1 - reach.LIMIT_SHARE):.0f}% of the register's limit")
        return 1
    print(f"pass  spare_taps: no estimate falls short by more than {100 * (1 - reach.LIMIT_SHARE):.0f}% of the "
          f"register's limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
