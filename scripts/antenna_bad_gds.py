#!/usr/bin/env python3
"""Copy a GDS and add one gate whose only load is a long strip of Metal1.

The gate has no diffusion on its net, so its ratio (strip area over gate
area, about 1,400) is over every antenna limit of the kit. The structure
goes into the empty band between the south pads and the core rows, and the
script stops if that band is not empty on the layers it draws.
"""

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"antenna-bad-gds: no cell {top_name} in {source}")

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
x0, y0 = 600.0, 332.0
shapes = [
    (ACTIV, db.DBox(x0, y0, x0 + 2.0, y0 + 1.0)),
    (GATPOLY, db.DBox(x0 + 0.9, y0 - 0.5, x0 + 1.03, y0 + 1.5)),
    (GATPOLY, db.DBox(x0 + 0.7, y0 + 1.5, x0 + 1.3, y0 + 2.1)),
    (CONT, db.DBox(x0 + 0.92, y0 + 1.72, x0 + 1.08, y0 + 1.88)),
    (METAL1, db.DBox(x0 + 0.7, y0 + 1.6, x0 + 590.0, y0 + 1.9)),
]

band = db.Region(db.DBox(x0 - 1.0, y0 - 1.0, x0 + 591.0, y0 + 3.0).to_itype(layout.dbu))
for layer in (ACTIV, GATPOLY, CONT, METAL1):
    index = layout.find_layer(*layer)
    if index is not None and not db.Region(top.begin_shapes_rec(index)).interacting(band).is_empty():
        sys.exit(f"antenna-bad-gds: layer {layer[0]}/{layer[1]} is not empty at {band.bbox().to_dtype(layout.dbu)}")

for layer, box in shapes:
    top.shapes(layout.layer(*layer)).insert(box)
layout.write(target)
print(f"antenna-bad-gds: {target} has a gate at ({x0}, {y0}) with a 589 um strip of Metal1")
