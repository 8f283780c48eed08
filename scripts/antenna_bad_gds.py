#!/usr/bin/env python3
"""Copy a GDS and add two gates whose only load is a long strip of Metal1.

Neither gate has diffusion on its net, so its ratio (strip area over gate
area, about 1,400) is over every antenna limit of the kit. The first goes
into the empty band between the south pads and the core rows, outside every
instance. The second goes inside an output pad of the south row, in the free
band along its core-side edge, with its strip leaving the pad into the same
empty band: the report must place its markers in that pad, at its core-side
input (c2p), and name that pin's net from the DEF. The script stops if any
box it draws in is not empty on the layers it draws, or if the pad is not a
south-row output pad.

usage: antenna_bad_gds.py SOURCE_GDS TARGET_GDS TOP DEF PAD NET_FILE
NET_FILE receives the DEF's net on PAD's c2p pin.
"""

import sys

import klayout.db as db

from antenna_pad import south_output_pad

source, target, top_name, def_path, pad_name, net_file = sys.argv[1:7]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"antenna-bad-gds: no cell {top_name} in {source}")

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
LAYERS = (ACTIV, GATPOLY, CONT, METAL1)


def gate_with_strip(x0, y0, strip):
    """A 0.13 x 1.0 um gate at (x0, y0), its poly contact, and the strip boxes."""
    return [
        (ACTIV, db.DBox(x0, y0, x0 + 2.0, y0 + 1.0)),
        (GATPOLY, db.DBox(x0 + 0.9, y0 - 0.5, x0 + 1.03, y0 + 1.5)),
        (GATPOLY, db.DBox(x0 + 0.7, y0 + 1.5, x0 + 1.3, y0 + 2.1)),
        (CONT, db.DBox(x0 + 0.92, y0 + 1.72, x0 + 1.08, y0 + 1.88)),
    ] + [(METAL1, box) for box in strip]


def require_empty(box):
    region = db.Region(box.to_itype(layout.dbu))
    for layer in LAYERS:
        index = layout.find_layer(*layer)
        if index is not None and not db.Region(top.begin_shapes_rec_overlapping(index, box)).interacting(region).is_empty():
            sys.exit(f"antenna-bad-gds: layer {layer[0]}/{layer[1]} is not empty at {box}")


# the first gate, outside every instance
x0, y0 = 600.0, 332.0
outside = gate_with_strip(x0, y0, [db.DBox(x0 + 0.7, y0 + 1.6, x0 + 590.0, y0 + 1.9)])
require_empty(db.DBox(x0 - 1.0, y0 - 1.0, x0 + 591.0, y0 + 3.0))

# the second gate, inside the output pad
try:
    master, pad_x, pad_y, net = south_output_pad(def_path, pad_name)
except ValueError as error:
    sys.exit(f"antenna-bad-gds: {error}")
# the pad is 180 um high with its core side on top; the gate sits 10 um
# below that edge, 48 um from the pad's left side, clear of the c2p pin
# (Metal2 and Metal3 only) at 38 to 42 um
gx, gy = pad_x + 48.0, pad_y + 170.0
edge = pad_y + 180.0
inside = gate_with_strip(gx, gy, [db.DBox(gx + 0.7, gy + 1.6, gx + 1.0, edge + 3.3),
                                  db.DBox(gx + 0.7, edge + 3.0, gx + 590.0, edge + 3.3)])
require_empty(db.DBox(gx - 1.0, gy - 1.0, gx + 3.0, gy + 3.0))
require_empty(db.DBox(gx - 0.3, gy + 3.0, gx + 2.0, edge + 4.3))
require_empty(db.DBox(gx - 0.3, edge + 2.0, gx + 591.0, edge + 4.3))
first, second = db.DBox(), db.DBox()
for _, box in outside:
    first += box
for _, box in inside:
    second += box
if first.enlarged(1.0, 1.0).overlaps(second):
    sys.exit("antenna-bad-gds: the two gates' strips would come within 1 um")

for layer, box in outside + inside:
    top.shapes(layout.layer(*layer)).insert(box)
layout.write(target)
with open(net_file, "w") as out:
    out.write(net + "\n")
print(f"antenna-bad-gds: {target} has a gate at ({x0}, {y0}) outside every instance and one at ({gx}, {gy}) "
      f"in {pad_name} ({master}, c2p on net {net}), each with a 589 um strip of Metal1")
