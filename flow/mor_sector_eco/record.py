#!/usr/bin/env python3
"""Writes the record of an ECO: cells added, removed, resized and moved, nets
rerouted, spare gates used, and setup and hold at each corner before and
after, from the frozen and the final DEF and the timing reports of both."""

import argparse
import re
from pathlib import Path

# cells without logic, which the counts leave out
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}


def sections(path):
    """COMPONENTS and NETS statements of a DEF, each as one string."""
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in found and current is None:
                current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    found[current].append(" ".join(statement))
                    statement = []
    return found


def components(statements):
    cells = {}
    for text in statements:
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name] = (master, (int(x), int(y)), orient)
    return cells


def routes(statements):
    wires = {}
    for text in statements:
        name = text.split()[1]
        found = re.search(r"\+ ROUTED (.*?)(?: \+ [A-Z]+ .*)?;$", text)
        wires[name] = found.group(1) if found else ""
    return wires


def timing(folder):
    """{(mode, corner): (setup wns, hold wns)} from the reports' summary."""
    figures = {}
    for line in (Path(folder) / "summary.txt").read_text().splitlines():
        found = re.match(r".*/(\w+)_(slow|typical|fast)\.txt:(wns|hold wns) (-?[\d.]+)", line)
        if found:
            mode, corner, kind, value = found.groups()
            figures.setdefault((mode, corner), {})[kind] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-timing", required=True)
    parser.add_argument("--final-timing", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell lists of the ECO's steps")
    parser.add_argument("--cones", required=True, help="report of the netlist comparison")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, final = sections(args.start_def), sections(args.final_def)
    before = {name: cell for name, cell in components(start["COMPONENTS"]).items() if not PHYSICAL.search(cell[0])}
    after = {name: cell for name, cell in components(final["COMPONENTS"]).items() if not PHYSICAL.search(cell[0])}
    kept = before.keys() & after.keys()
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1:] != after[name][1:])
    old_wires, new_wires = routes(start["NETS"]), routes(final["NETS"])
    rerouted = sorted(name for name in old_wires.keys() | new_wires.keys() if old_wires.get(name) != new_wires.get(name))
    spares = []
    for path in args.cells:
        spares += [line.split()[1] for line in Path(path).read_text().splitlines() if line.startswith("spare ")]

    comparison = Path(args.cones).read_text()
    registers = re.findall(r"^  (\S+)/\w+ differs", comparison, re.M)
    gates = re.search(r"^new cone gates (\d+)", comparison, re.M)
    if not registers or not gates:
        raise SystemExit(f"record: {args.cones} names no changed register or no cone")
    buses = sorted({re.sub(r"\[\d+\].*", "", name) for name in registers})

    was, now = timing(args.start_timing), timing(args.final_timing)
    lines = [
        "mor_sector ECO: rank by hit layers",
        "",
        f"Registers with a new next state  {len(registers)} ({', '.join(buses)})",
        f"Gates of their new cones  {gates.group(1)}",
        "",
        "Cells, with fill, decap, taps and diodes left out",
        f"  added     {len(added)}",
        f"  removed   {len(removed)}",
        f"  resized   {len(resized)}",
        f"  moved     {len(moved)}",
        f"  spare gates used  {len(spares)} ({', '.join(spares) or 'none'})",
        f"Nets rerouted  {len(rerouted)} of {len(new_wires)}",
        "",
        "Worst slack on extracted wires, ns",
        f"  {'mode':6} {'corner':14} {'check':6} {'frozen':>8} {'ECO':>8}",
    ]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for kind, label in (("wns", "setup"), ("hold wns", "hold")):
                old = was.get((mode, corner), {}).get(kind)
                new = now.get((mode, corner), {}).get(kind)
                if old is None or new is None:
                    raise SystemExit(f"record: no {label} slack for {mode} at {corner}")
                lines.append(f"  {mode:6} {CORNERS[corner]:14} {label:6} {old:8.3f} {new:8.3f}")
    lines += ["", "Resized cells"] + ([f"  {name} {before[name][0]} -> {after[name][0]}" for name in resized] or ["  none"])
    lines += ["", "Moved cells"] + ([f"  {name} {before[name][1]} -> {after[name][1]}" for name in moved] or ["  none"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:28]))


if __name__ == "__main__":
    main()
