#!/usr/bin/env python3
"""Probe how the antenna deck sees the net into an output pad's c2p input.

Reads a chip GDS and its DEF, adds a Metal2 strip on PAD's c2p pin (out of
the pad's core-side edge into the band above it, which must be empty on
Metal2), and writes a clip of the pad and the strip as a GDS of its own, on
which the deck can run in a minute. It also prints what the strip's island
holds up to Metal2, found by joining Metal2, Via1, Metal1 and contacts to
gate poly and to source/drain diffusion (Activ not under GatPoly): the gate
area, the diffusion area, the Metal2 area and their ratio. Diffusion of over
0.16 um2 on the island makes both forms of the deck treat the net as
protected from Metal1 up.

usage: antenna_pad_probe.py GDS DEF TOP PAD CLIP_GDS [--no-strip]
Only a pad of the south row (orientation N) is handled.
"""

import sys

import klayout.db as db

from antenna_pad import south_output_pad

gds, def_path, top_name, pad_name, clip_path = sys.argv[1:6]
strip = "--no-strip" not in sys.argv[6:]
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"antenna-pad-probe: no cell {top_name} in {gds}")
try:
    master, x, y, _ = south_output_pad(def_path, pad_name)
except ValueError as error:
    sys.exit(f"antenna-pad-probe: {error}")

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
# the pad's c2p pin on Metal2 spans 38.145 to 41.855 um across, up to its
# core-side edge at 180 um; the strip leaves it there and turns right
edge = y + 180.0
boxes = [db.DBox(x + 39.0, edge - 1.0, x + 41.0, edge + 6.0), db.DBox(x + 39.0, edge + 4.0, x + 539.0, edge + 6.0)]
m2 = layout.layer(*METAL2)
band = db.DBox(x + 38.0, edge + 0.5, x + 540.0, edge + 7.0)
if not db.Region(top.begin_shapes_rec_overlapping(m2, band)).interacting(db.Region(band.to_itype(layout.dbu))).is_empty():
    sys.exit(f"antenna-pad-probe: Metal2 is not empty at {band}")
if strip:
    for box in boxes:
        top.shapes(m2).insert(box)

window = db.DBox(x - 10.0, y - 10.0, x + 550.0, edge + 20.0)


def region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return (db.Region(top.begin_shapes_rec_overlapping(index, window)) & db.Region(window.to_itype(layout.dbu))).merged()


activ, poly, cont, metal1, via1, metal2 = (region(layer) for layer in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2))
gate, diffusion = poly & activ, activ - poly
pin = db.Region(db.DBox(x + 39.5, edge - 0.5, x + 40.5, edge - 0.2).to_itype(layout.dbu))
island_m2 = metal2.interacting(pin)
island_m1 = db.Region()
for _ in range(20):
    island_m1 = metal1.interacting(via1.interacting(island_m2))
    grown = (island_m2 + metal2.interacting(via1.interacting(island_m1))).merged()
    if grown.area() == island_m2.area():
        break
    island_m2 = grown
else:
    sys.exit("antenna-pad-probe: the island did not settle in 20 rounds")
contacts = cont.interacting(island_m1)
gates = gate.interacting(poly.interacting(contacts))
diffusion = diffusion.interacting(contacts)
square = layout.dbu * layout.dbu
gate_area, diffusion_area, metal2_area = gates.area() * square, diffusion.area() * square, island_m2.area() * square
if gate_area <= 0:
    sys.exit(f"antenna-pad-probe: no gate found on {pad_name}'s c2p pin")
print(f"antenna-pad-probe: {pad_name} ({master}) c2p island up to Metal2: gate {gate_area:.2f} um2, "
      f"source/drain diffusion {diffusion_area:.2f} um2, Metal2 {metal2_area:.1f} um2, "
      f"Metal2 over gate {metal2_area / gate_area:.1f}, strip {'added' if strip else 'not added'}")

clip = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
layout.cell(clip).name = top_name
top.name = top_name + "_full"
options = db.SaveLayoutOptions()
options.add_cell(clip)
layout.write(clip_path, options)
print(f"antenna-pad-probe: clip of {window} written to {clip_path}")
