#!/usr/bin/env python3
"""A bad SPEF for the tap comparison (make rev2-metal-taps): a copy of the
what-if's slow SPEF in which one tapped register net's total capacitance is
raised by 5 fF, so that the reach rule's estimate for that net falls short
by more than 5% of its register's limit (about 2.5 fF for a sdfxtp_1).

  raise_net.py SOURCE OUTPUT [NET] [FF]
"""
import sys


def main():
    source, output = sys.argv[1], sys.argv[2]
    net = sys.argv[3] if len(sys.argv) > 3 else "c6_pattern\\[19\\]"
    added_ff = float(sys.argv[4]) if len(sys.argv) > 4 else 5.0
    index = None
    unit_ff = None
    raised = 0
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                unit_ff = float(words[1]) * {"FF": 1.0, "PF": 1000.0}[words[2].upper()]
            elif len(words) == 2 and words[1] == net and words[0].startswith("*"):
                index = words[0]
            elif words[:1] == ["*D_NET"] and words[1] in (index, net):
                words[2] = f"{float(words[2]) + added_ff / unit_ff:.8g}"
                line = " ".join(words) + "\n"
                raised += 1
            out.write(line)
    if raised != 1:
        sys.exit(f"raise_net.py: {net} found {raised} times")
    print(f"raise_net.py: {net} raised by {added_ff} fF in {output}")


if __name__ == "__main__":
    main()
