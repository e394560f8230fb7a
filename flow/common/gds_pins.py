# Copies the pin shapes of a block's GDS onto drawn metal, in place:
# klayout -zz -rd gds=FILE -rd layers="70 71" -r gds_pins.py
#
# The stream-out puts port shapes on the pin purpose (datatype 16) alone. A
# parent that routes to the block's pins then sees no drawn metal (datatype
# 20) under them, and its wires can stop short, so each pin shape is drawn
# on datatype 20 as well.

import sys

import klayout.db as db

PIN = 16
DRAWN = 20

path = gds  # noqa: F821 (set by -rd)
layers = [int(number) for number in layers.split()]  # noqa: F821

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_pins: {path} has {len(tops)} top cells, not one")
top = tops[0]

copied = 0
for number in layers:
    pin = layout.find_layer(number, PIN)
    if pin is None:
        sys.exit(f"gds_pins: {path} has no shapes on {number}/{PIN}")
    drawn = layout.layer(number, DRAWN)
    for shape in top.shapes(pin).each():
        top.shapes(drawn).insert(shape)
        copied += 1

if copied == 0:
    sys.exit(f"gds_pins: no pin shapes on layers {layers}")
layout.write(path)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWN}")
