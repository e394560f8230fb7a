#!/usr/bin/env python3
"""Holds both levels to the targets that the sign-off command does not measure."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

from check_floorplan import DEF_ORIENT, PENDING, Failures, netlist_area, pending_row, read_def, read_lef, read_settings

# targets of the specification and the plan
START_UTILIZATION = 48.0
MAX_CHANNEL_UM = 30.0
WEST_STRIP_UM = 25.0
PIN_LAYER = "met3"
SRAM = "sky130_sram_1kbyte_1rw1r_8x1024_8"
SRAM_ORIENT = ("R0", "MX")
IR_DROP_PCT = {"mor_sector": 1.0, "mor_top": 2.0}
IR_DROP_TOTAL_PCT = 3.0
LATENCY_CYCLES = 16
SECTOR_PINS = {"west": ["clk", "rst_n", "in_*", "thr_*", "scan_en", "scan_in*"], "east": ["out_*", "scan_out*"]}
TOP_PINS = {"west": ["sl*"], "east": ["res_*"], "north": ["cfg_*"],
            "south": ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]}

# The partition's input budget assumes the links reach its pins by 6.5 ns
# against the top's clock, and it is constrained with 7.0 ns outside against
# its own, so its registers may be clocked at most 0.5 ns apart from the top's.
MAX_LEVEL_OFFSET_NS = 7.0 - 6.5


def check_pins(failures, level, design, sides):
    x0, y0, x1, y1 = design["die"]
    misplaced, wrong_layer, count = [], [], 0
    for name, pins in design["pins"].items():
        pin = pins[0]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        side = [s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        at = pin["at"]
        if len(side) != 1 or at is None:
            misplaced.append(name)
            continue
        edge = {"west": abs(at[0] - x0), "east": abs(at[0] - x1), "north": abs(at[1] - y1), "south": abs(at[1] - y0)}
        if edge[side[0]] >= 1:
            misplaced.append(f"{name} ({side[0]})")
        if pin["layers"] != [PIN_LAYER]:
            wrong_layer.append(f"{name} {pin['layers']}")
    failures.check(count > 0 and not misplaced, f"{level}: {count} pins on their edge {misplaced[:5]}")
    failures.check(count > 0 and not wrong_layer, f"{level}: pins on {PIN_LAYER} {wrong_layer[:5]}")


def check_top_floorplan(failures, design, sizes, west_strip):
    components = design["components"]
    partitions = sorted((name, c) for name, c in components.items() if c[0] == "mor_sector")
    failures.check(len(partitions) == 4, f"mor_top: {len(partitions)} partitions placed")
    if not partitions:
        return
    height = sizes["mor_sector"][1]

    # The strip is counted from the core's west edge, where the rows begin,
    # as the floorplan places it.
    if not design["rows"]:
        failures.check(False, "mor_top: the DEF has rows, which give the core's west edge")
        return
    core_x = min(row[0] for row in design["rows"])
    for name, (_, _, x, _, _) in partitions:
        failures.check(abs(x - core_x - west_strip) <= 1.0,
                       f"mor_top: {name} {x - core_x:.2f} um from the core's west edge "
                       f"({x:.2f} um from the die's), against {west_strip:.0f}")

    # sector 0 northmost, and the channels between neighbours
    order = [name for name, _ in sorted(partitions, key=lambda p: -p[1][3])]
    failures.check(order == [f"u_sector{k}" for k in range(len(order))], f"mor_top: north to south {order}")
    boxes = sorted((c[3], c[2], name) for name, c in partitions)
    for (lower_y, lower_x, lower), (upper_y, upper_x, upper) in zip(boxes, boxes[1:]):
        gap = upper_y - (lower_y + height)
        failures.check(0 <= gap <= MAX_CHANNEL_UM and abs(upper_x - lower_x) < 0.01,
                       f"mor_top: channel {upper} to {lower} {gap:.2f} um, at most {MAX_CHANNEL_UM:.0f}")

    # SRAM orientation
    srams = {name: DEF_ORIENT.get(c[4]) for name, c in components.items() if c[0] == SRAM}
    wrong = [f"{name} {orient}" for name, orient in srams.items() if orient not in SRAM_ORIENT]
    failures.check(len(srams) == 8 and not wrong, f"mor_top: {len(srams)} SRAMs, all R0 or MX {wrong[:4]}")


# Registers and clock gates, which keep their synthesized names through
# placement. The placer's spare cells are named spare_*.
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|s?dlclkp)")
NETLIST_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def netlist_registers(path):
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for master, name in NETLIST_CELL.findall(text) if SEQUENTIAL.match(master)}


def placed_registers(design):
    return {name.replace("\\", "") for name, (master, *_) in design["components"].items()
            if SEQUENTIAL.match(master) and not name.startswith("spare_")}


def check_same_design(failures, netlist, placed):
    missing = sorted(netlist - placed)
    extra = sorted(placed - netlist)
    failures.check(netlist and not missing and not extra,
                   f"mor_sector: the synthesized netlist's {len(netlist)} registers and clock gates are the placed "
                   f"DEF's ({len(missing)} not placed {missing[:3]}, {len(extra)} not synthesized {extra[:3]})")


# rows of a DEF: x, y, sites and site pitch in um
def read_rows(path):
    rows, scale = [], 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words and words[0] == "ROW":
                rows.append((int(words[3]) / scale, int(words[4]) / scale, int(words[7]), int(words[11]) / scale))
    return rows


def row_area(rows):
    heights = sorted({y for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return sum(count * pitch * height for _, _, count, pitch in rows)


def figures(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def check_reports(failures, reports):
    found = {level: figures(path) for level, path in reports.items()}
    for level, path in reports.items():
        failures.check(found[level] is not None, f"{level}: sign-off report {path}")
    drops = {}
    for level, limit in IR_DROP_PCT.items():
        value = (found[level] or {}).get("ir_drop_pct")
        failures.check(value is not None and value <= limit, f"{level}: static IR drop {value} %, at most {limit}")
        drops[level] = value
    if None not in drops.values():
        total = sum(drops.values())
        failures.check(total <= IR_DROP_TOTAL_PCT, f"IR drop of both levels {total:.2f} %, at most {IR_DROP_TOTAL_PCT}")
    else:
        failures.check(False, "IR drop of both levels: a level's figure is missing")

    for level in reports:
        for name in ("clock_latency_ns", "clock_skew_ns"):
            value = (found[level] or {}).get(name)
            failures.check(value is not None, f"{level}: {name} {value} (its own registers only)")

    top = found["mor_top"] or {}
    latency = [top.get(name) for name in ("bench_latency_cycles", "bench_min_latency_cycles", "bench_max_latency_cycles")]
    failures.check(all(value == LATENCY_CYCLES for value in latency),
                   f"mor_top: latency {latency} cycles (workload, least, most), exactly {LATENCY_CYCLES}")


def check_flat(failures, folder):
    results = sorted(glob.glob(os.path.join(folder, "*.json")))
    failures.check(bool(results), f"flat timing results in {folder}")
    for path in results:
        with open(path) as handle:
            result = json.load(handle)
        label = f"flat {result['mode']} {result['corner']}"
        arrival = result.get("clock_arrival", {})
        if result["parasitics"] != "extracted" or not {"partition", "top"} <= set(arrival):
            failures.check(False, f"{label}: clock offset between the levels not measured "
                                  f"({result['parasitics']} parasitics, no clock tree)")
            continue
        inner, outer = arrival["partition"], arrival["top"]
        offset = inner["mean_ns"] - outer["mean_ns"]
        failures.check(abs(offset) <= MAX_LEVEL_OFFSET_NS,
                       f"{label}: clk insertion {outer['mean_ns']:.3f} ns at the top's registers, "
                       f"{inner['mean_ns']:.3f} ns at the partitions', {offset:+.3f} ns apart, "
                       f"at most {MAX_LEVEL_OFFSET_NS:.1f}; skew {outer['max_ns'] - outer['min_ns']:.3f} ns "
                       f"and {inner['max_ns'] - inner['min_ns']:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEF files")
    parser.add_argument("--sector-config", required=True, help="the partition's flow config.mk")
    parser.add_argument("--sector-netlist", required=True, help="the partition's synthesized netlist")
    parser.add_argument("--sector-placed-def", required=True,
                        help="the partition's placement, from the same synthesis as --sector-netlist")
    parser.add_argument("--sector-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sector-report", required=True, help="sign-off report.json of the partition")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--flat", required=True, help="folder of the flat timing results")
    parser.add_argument("--open-utilization", metavar="KEY",
                        help="a starting utilization outside the target is open, not failed, while the project's "
                             "pending list has a row KEY that gives the same figure")
    parser.add_argument("--west-strip", type=float, default=WEST_STRIP_UM,
                        help="the top's link strip in um (release 4.0: 20)")
    args = parser.parse_args()

    for path in [args.sector_config, args.sector_netlist, args.sector_placed_def, args.sector_def, args.top_def] + args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL  {path} is missing")
    sizes, _, _ = read_lef(args.lef)
    failures = Failures()
    opened = []

    # partition: starting utilization of its own synthesis, pins
    settings = read_settings(args.sector_config)
    sector = read_def(args.sector_def)
    check_same_design(failures, netlist_registers(args.sector_netlist), placed_registers(read_def(args.sector_placed_def)))
    area, cells, _ = netlist_area(args.sector_netlist, sizes, settings.get("MOR_SCAN_SKIP", "").split())
    core = row_area(read_rows(args.sector_placed_def))
    start = 100 * area / core
    tolerance = float(settings.get("MOR_UTILIZATION_TOLERANCE", "0"))
    text = (f"mor_sector: starting utilization {start:.1f}% ({cells} cells with scan flops, {area:.0f} um2 "
            f"in {core:.0f} um2 of rows), {START_UTILIZATION:.0f}% within {tolerance} points")
    if abs(start - START_UTILIZATION) > tolerance and args.open_utilization \
            and pending_row(args.open_utilization, f"{start:.1f}%"):
        print(f"OPEN  {text}, listed in {PENDING} as {args.open_utilization}")
        opened.append(args.open_utilization)
    else:
        failures.check(abs(start - START_UTILIZATION) <= tolerance, text)
    check_pins(failures, "mor_sector", sector, SECTOR_PINS)

    # top: floorplan, pins, SRAMs
    top = read_def(args.top_def)
    top["rows"] = read_rows(args.top_def)
    check_top_floorplan(failures, top, sizes, args.west_strip)
    check_pins(failures, "mor_top", top, TOP_PINS)

    # sign-off figures and flat timing
    check_reports(failures, {"mor_sector": args.sector_report, "mor_top": args.top_report})
    check_flat(failures, args.flat)

    if failures.items:
        print(f"check_targets: {len(failures.items)} failed")
        return 1
    print("check_targets: all passed" + (f", open in {PENDING}: {', '.join(opened)}" if opened else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
