"""Release 4.0 outline of mor_top, added up from its parts.

Reads release 3.0's routed top for the cell area of each strip and the
routed wire length on each layer, and prints the outline that the given
channel widths and row pitches give, with the east strip's density and the
pins per edge.
"""
import argparse
import collections
import re
import sys

LAYERS = ("met1", "met2", "met3", "met4", "met5")
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
SKIP = ("fill", "decap", "tapvpwrvgnd")


def fail(message):
    sys.exit(f"outline: {message}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"no {name} section in the DEF")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 3.0's routed top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--west-strip", type=float, required=True)
    parser.add_argument("--gap", type=float, required=True)
    parser.add_argument("--column-channel", type=float, required=True)
    parser.add_argument("--corridor", type=float, required=True)
    parser.add_argument("--row-pitches", required=True)
    parser.add_argument("--die", required=True, help="x0 y0 x1 y1 of the new die")
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 of the new core")
    parser.add_argument("--sector-channel", type=float, required=True)
    parser.add_argument("--east-pin-tracks", type=int, required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    text = open(args.def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # macros of release 3.0
    components = section(text, "COMPONENTS")
    placed = re.findall(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components)
    if not placed:
        fail("no placed component in the DEF")
    sectors = [(n, int(x) / unit, int(y) / unit) for n, m, x, y in placed if m == "mor_sector"]
    srams = [(n, int(x) / unit, int(y) / unit) for n, m, x, y in placed if m.startswith("sky130_sram")]
    if len(sectors) != 4 or len(srams) != 8:
        fail(f"{len(sectors)} partitions and {len(srams)} SRAMs, expected 4 and 8")
    sector_w, sector_h = sizes["mor_sector"]
    sram_name = [m for n, m, x, y in placed if m.startswith("sky130_sram")][0]
    sram_w, sram_h = sizes[sram_name]
    sector_x = sectors[0][1]
    columns = sorted({x for n, x, y in srams})
    rows = sorted({y for n, x, y in srams})
    east_x = columns[1] + sram_w + 40.0

    # cells of release 3.0 by strip
    bounds = [("west strip", 0, sector_x), ("partition column", sector_x, sector_x + sector_w),
              ("gap", sector_x + sector_w, columns[0]), ("SRAM column A", columns[0], columns[0] + sram_w),
              ("column channel", columns[0] + sram_w, columns[1]), ("SRAM column B", columns[1], columns[1] + sram_w),
              ("corridor", columns[1] + sram_w, east_x), ("east strip", east_x, die[2])]

    def strip(x):
        for name, low, high in bounds:
            if low <= x < high:
                return name
        return "east strip"

    area = collections.defaultdict(float)
    for name, master, x, y in placed:
        if master not in sizes or master.startswith("mor_sector") or master.startswith("sky130_sram"):
            continue
        if any(kind in master for kind in SKIP):
            continue
        width, height = sizes[master]
        area[strip(int(x) / unit)] += width * height
    if area["east strip"] == 0:
        fail("no cell in the east strip")

    # routed wire by strip and layer
    nets = section(text, "NETS")
    wire = collections.defaultdict(float)
    for match in re.finditer(r"(?:ROUTED|NEW) (met\d)((?: \( [^()]* \))+)", nets):
        layer = match.group(1)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2))
        x0, y0 = int(points[0][0]), int(points[0][1])
        for x, y in points[1:]:
            x1 = x0 if x == "*" else int(x)
            y1 = y0 if y == "*" else int(y)
            wire[(strip((x0 + x1) / 2 / unit), layer)] += (abs(x1 - x0) + abs(y1 - y0)) / unit
            x0, y0 = x1, y1
    if not wire:
        fail("no routed wire in the DEF")

    print(f"Release 3.0: die {die[2]:.2f} x {die[3]:.2f} um, {die[2] * die[3]:,.0f} um2")
    print()
    print(f"{'strip':18s} {'width':>8s} {'cells um2':>10s}  " + "  ".join(f"{l:>6s}" for l in LAYERS))
    for name, low, high in bounds:
        width = high - low
        use = [wire[(name, l)] / (width * die[3] / PITCH[l]) * 100 for l in LAYERS]
        print(f"{name:18s} {width:8.2f} {area[name]:10,.0f}  " + "  ".join(f"{u:5.1f}%" for u in use))
    print("(wire use: routed length over the strip's tracks over the full die height)")
    print()

    # new outline, with the macro placement's snapping: macro origins on
    # 0.92 um, row tops 0.8 um above multiples of 6.9 um around the core's
    # middle
    new_die = [float(v) for v in args.die.split()]
    new_core = [float(v) for v in args.core.split()]
    pitches = [float(v) for v in args.row_pitches.split()]
    column_height = sum(pitches) + sram_h
    core_w = new_core[2] - new_core[0]
    core_h = new_core[3] - new_core[1]

    def snap(value, origin, step):
        return origin + round((value - origin) / step) * step

    sector_left = snap(new_core[0] + args.west_strip, 0, 0.92)
    column_a = snap(sector_left + sector_w + args.gap, 0, 0.92)
    column_b = snap(column_a + sram_w + args.column_channel, 0, 0.92)
    region = column_b + sram_w + args.corridor
    parts = [("core margin, west", new_core[0]), ("link strip", sector_left - new_core[0]), ("partition", sector_w),
             ("gap to copy A", column_a - sector_left - sector_w), ("SRAM copy A", sram_w),
             ("column channel", column_b - column_a - sram_w), ("SRAM copy B", sram_w), ("corridor", args.corridor),
             ("east strip", new_core[2] - region), ("core margin, east", new_die[2] - new_core[2])]
    east = new_core[2] - region
    print("Width, west to east, as placed")
    for name, width in parts:
        print(f"  {name:22s} {width:9.2f}")
    print(f"  {'die width':22s} {sum(width for name, width in parts):9.2f}")
    print()
    channels = [pitch - sram_h for pitch in pitches]
    top = snap((new_core[1] + new_core[3]) / 2 + column_height / 2, 0.8, 6.9)
    bottom = top - column_height
    halo = 2.5
    rows_above = int((new_core[3] - top - halo) // 2.72 + 1e-9)
    rows_below = int((bottom - halo - new_core[1]) // 2.72 + 1e-9)
    heights = [("core margin, south", new_core[1]), ("below row 3", bottom - new_core[1]), ("SRAM row 3", sram_h),
               ("channel rows 2-3", channels[2]), ("SRAM row 2", sram_h), ("channel rows 1-2", channels[1]),
               ("SRAM row 1", sram_h), ("channel rows 0-1", channels[0]), ("SRAM row 0", sram_h),
               ("above row 0", new_core[3] - top), ("core margin, north", new_die[3] - new_core[3])]
    print("Height, south to north, as placed")
    for name, height in heights:
        print(f"  {name:22s} {height:9.2f}")
    print(f"  {'die height':22s} {sum(height for name, height in heights):9.2f}")
    print(f"  rows of 2.72 um clear of the {halo} um halo: {rows_below} below row 3, {rows_above} above row 0")
    print()
    die_area = (new_die[2] - new_die[0]) * (new_die[3] - new_die[1])
    old_area = die[2] * die[3]
    print(f"Die {new_die[2]:.2f} x {new_die[3]:.2f} um = {die_area:,.0f} um2, {die_area / old_area * 100:.2f}% of release 3.0")
    macros = 4 * sector_w * sector_h + 8 * sram_w * sram_h
    free = core_w * core_h - macros - 8 * 2 * 2.5 * (sram_w + sram_h) - 4 * 2 * 2.5 * (sector_w + sector_h)
    cells = sum(area.values())
    print(f"Core outside macros and halos {free:,.0f} um2; release 3.0's own cells {cells:,.0f} um2, {cells / free * 100:.1f}%")
    stack = 4 * sector_h + 3 * args.sector_channel
    print(f"Partition stack {stack:.2f} um against an SRAM column of {column_height:.2f} um: "
          f"{(core_h - stack) * (args.west_strip + sector_w):,.0f} um2 of the link strip and partition column stay free")
    band = column_height
    print(f"East strip {east:.2f} x {band:.2f} um over the SRAM column: {area['east strip']:,.0f} um2 of sort and "
          f"result cells fill {area['east strip'] / (east * band) * 100:.1f}% (release 3.0: "
          f"{area['east strip'] / ((die[2] - 5.8 - east_x) * (rows[-1] - rows[0])) * 100:.1f}% of its band)")
    print()

    # pins per edge on met3, two tracks apart
    pins = collections.Counter()
    for name in re.findall(r"^\s*- (\S+) \+ NET", section(text, "PINS"), re.M):
        if name.startswith("sl"):
            pins["west"] += 1
        elif name.startswith("res_"):
            pins["east"] += 1
        elif name.startswith("cfg_"):
            pins["north"] += 1
        elif name not in ("VDD", "VSS"):
            pins["south"] += 1
    print("Pins on met3 (0.68 um tracks): west and north two tracks apart, east at the given spacing")
    spans = {"west": stack, "east": core_h, "north": sector_w, "south": core_w}
    for edge in ("west", "east", "north", "south"):
        pitch = (args.east_pin_tracks if edge == "east" else 2) * 0.68
        need = pins[edge] * pitch
        print(f"  {edge:6s} {pins[edge]:5d} pins need {need:8.1f} um; span {spans[edge]:8.1f} um")


if __name__ == "__main__":
    main()
