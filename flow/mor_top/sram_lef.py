#!/usr/bin/env python3
"""Run-time copy of the SRAM's LEF for the top's flow, with a gate area on each input pin."""
import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"sram_lef: {message}")


def patch_lef(text):
    # The macro's LEF has no gate area on its inputs, so the antenna checker
    # would pass long nets into them. 0.06 um2 stands for the input gate.
    if "ANTENNAGATEAREA" in text:
        fail("the LEF already carries gate areas; check the kit before patching")
    out = []
    pin = None
    patched = 0
    for line in text.splitlines():
        out.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append(line[:len(line) - len(line.lstrip())] + "ANTENNAGATEAREA 0.06 ;")
            patched += 1
            pin = None
    if patched == 0:
        fail("found no input pin")
    return "\n".join(out) + "\n", patched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        lef, pins = patch_lef(handle.read())
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(lef)
    print(f"sram_lef: {args.output}, {pins} input pins with ANTENNAGATEAREA")


if __name__ == "__main__":
    main()
