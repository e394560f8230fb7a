#!/usr/bin/env python3
"""Turns ports of the top module of a flat netlist into inner wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{args.netlist}: no module header")
    ports = [p.strip() for p in header.group(1).split(",")]
    for name in args.ports:
        if name not in ports:
            raise SystemExit(f"{args.netlist}: no port {name}")
        declaration = re.compile(rf"^(\s*)(?:input|output|inout)(\s*(?:\[[^\]]*\])?\s*{re.escape(name)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"{args.netlist}: no declaration of {name}")
        ports.remove(name)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
