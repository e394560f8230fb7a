#!/usr/bin/env python3
"""Writes a run-time copy of the SRAM's Liberty for the flow, in which the
address and mask buses carry a max_transition of 0.10 ns in place of the
0.04 ns that no cell of the kit meets at the slow corner."""

import argparse
import re

BUSES = ("addr0", "addr1", "wmask0")
KIT_LIMIT = "0.04"
FLOW_LIMIT = "0.10"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    bus, changed = None, []
    for number, line in enumerate(lines):
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        limit = re.match(rf"(\s*max_transition\s*:\s*){re.escape(KIT_LIMIT)}\s*;", line)
        if bus in BUSES and limit:
            lines[number] = f"{limit.group(1)}{FLOW_LIMIT};\n"
            changed.append(bus)
    if sorted(changed) != sorted(BUSES):
        raise SystemExit(f"{args.source}: expected max_transition {KIT_LIMIT} on each of {BUSES}, found it on {changed}")
    with open(args.output, "w") as handle:
        handle.write(f"/* Run-time copy of {args.source}: max_transition {FLOW_LIMIT} on {', '.join(BUSES)}. */\n")
        handle.writelines(lines)


if __name__ == "__main__":
    main()
