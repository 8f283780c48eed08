"""Stream the final DEF to GDS with the kit's cell, pad and SRAM layouts, bond pads, and Activ, GatPoly and dense metal fill."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
# Front-end fill tiles, largest first, as height:Activ width:GatPoly width in
# nm; an outline with less free area for fill gives GatPoly a larger share
front_end_tiles = sys.argv[3] if len(sys.argv) > 3 else "10420:3800:5000,5420:3800:5000,2420:1600:2000"

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# An outline with other SRAMs names them in VCP_SRAM_MASTERS
sram_masters = os.environ.get("VCP_SRAM_MASTERS", "").split() or [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in sram_masters]
gds_libraries = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", f"{master}.gds") for master in sram_masters]

# The SRAM layouts hold a few empty bit-cell helpers by design
empty_allowed = ("RM_IHPSG13_2P_BITKIT_16x2_", "RM_IHPSG13_1P_BITKIT_16x2_")

# DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Replace each LEF view by the kit's layout of the same name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in gds_libraries:
    layout.read(library)

# Drop library cells that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index() and layout.cell(cell_index).name != "bondpad_70x70":
        layout.prune_cell(cell_index, -1)

empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith(empty_allowed)
    and cell.cell_index() != top.cell_index() and cell.name != "bondpad_70x70"
]
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:20])}")

# Bond pads
# The platform's 70 um pad carries a TopVia2 array under its passivation
# opening, which rule Pad.kR forbids, so those vias are dropped. Rule Pad.fR
# wants 7 um of metal beyond the dfpad edge on every layer that leaves the pad,
# and the pad cell's bond strip is only 3 um deep before its own ring buses.
# The pad therefore gets a 7 um strip on Metal2 to TopMetal2 on its pad cell
# side, sits 7 um further out, and joins TopMetal1 to TopMetal2 with TopVia2
# in that strip, clear of the opening.
exit_length = 7000
pad_metals = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
topvia2 = layout.layer(133, 0)
topvia2_size = 900
topvia2_pitch = 2000
topvia2_rows = (1500, 3500, 5500)

bondpad = layout.cell("bondpad_70x70")
bondpad.flatten(-1, True)
bondpad.name = "vcp_bondpad"
dfpad_box = bondpad.bbox()
bondpad.shapes(topvia2).clear()
pad_with_exit = db.Box(dfpad_box.left, dfpad_box.bottom, dfpad_box.right, dfpad_box.top + exit_length)
for metal in pad_metals:
    layer = layout.layer(*metal)
    bondpad.shapes(layer).clear()
    bondpad.shapes(layer).insert(pad_with_exit)

columns = (dfpad_box.width() - topvia2_size) // topvia2_pitch + 1
first = dfpad_box.left + (dfpad_box.width() - (columns - 1) * topvia2_pitch - topvia2_size) // 2
for row in topvia2_rows:
    for column in range(columns):
        left = first + column * topvia2_pitch
        bottom = dfpad_box.top + row
        bondpad.shapes(topvia2).insert(db.Box(left, bottom, left + topvia2_size, bottom + topvia2_size))

# The kit's metal fill would put Metal1 under the opening
bondpad.shapes(layout.layer(8, 23)).insert(pad_with_exit)

# Each pad cell's bond edge faces the die edge. The bond pad is turned so
# that its exit strip faces the pad cell, abuts that edge and is centred on
# the pad.
rotation = {"south": db.Trans.R0, "north": db.Trans.R180, "west": db.Trans.R270, "east": db.Trans.R90}
pad_count = 0
die = top.bbox()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_IOPad"):
        continue
    box = instance.bbox()
    centre = box.center()
    distances = {
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
        "west": box.left - die.left,
        "east": die.right - box.right,
    }
    side = min(distances, key=distances.get)
    turned = db.Trans(rotation[side], 0, 0)
    outline = bondpad.bbox().transformed(turned)
    if side == "south":
        offset = db.Vector(centre.x - outline.center().x, box.bottom - outline.top)
    elif side == "north":
        offset = db.Vector(centre.x - outline.center().x, box.top - outline.bottom)
    elif side == "west":
        offset = db.Vector(box.left - outline.right, centre.y - outline.center().y)
    else:
        offset = db.Vector(box.right - outline.left, centre.y - outline.center().y)
    top.insert(db.CellInstArray(bondpad.cell_index(), db.Trans(rotation[side], offset)))
    pad_count += 1
print(f"placed {pad_count} bond pads")
if len(layout.top_cells()) != 1:
    sys.exit(f"the layout has {len(layout.top_cells())} top cells")

# Fill area
# No fill may lie over a cell. The free area is the band inside the seal
# ring (whose inner edge is 36.4 um from the die edge), the gaps between bond
# pads, the core ring and the SRAM halos.
seal_ring_band = 38400
seal_corner = 80000
cell_clearance = 1200
bondpad_clearance = 3000

inside_seal = db.Region(die.enlarged(-seal_ring_band, -seal_ring_band))
# The seal ring's chamfered corners reach further in
for x, y in ((die.left, die.bottom), (die.right, die.bottom), (die.left, die.top), (die.right, die.top)):
    inside_seal -= db.Region(db.Box(db.Point(x, y), db.Point(x, y)).enlarged(seal_corner, seal_corner))
cell_keepout = db.Region()
macro_keepout = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    clearance = bondpad_clearance if name == "vcp_bondpad" else cell_clearance
    keepout = instance.bbox().enlarged(clearance, clearance)
    cell_keepout.insert(keepout)
    if name == "vcp_bondpad" or name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "RM_IHPSG13")):
        macro_keepout.insert(keepout)
cell_keepout.merge()
macro_keepout.merge()
free = inside_seal - cell_keepout


def lay_tiles(region, tiles):
    """Fill the region with each tile in turn, the later tiles taking what the
    earlier ones left. The shapes go into the top cell as plain shapes, so the
    fill adds no cell of its own. Returns the filled shapes by layer."""
    scratch = layout.create_cell("vcp_fill_scratch")
    for size, shapes in tiles:
        tile_cell = layout.create_cell("vcp_fill_tile")
        for layer, box in shapes:
            tile_cell.shapes(layer).insert(box)
        remaining = db.Region()
        scratch.fill_region(region, tile_cell.cell_index(), db.Box(0, 0, *size), None, remaining, db.Vector(0, 0), None)
        region = remaining
    # Flattening also removes the tile cells, which nothing else uses
    scratch.flatten(-1, True)
    filled = {}
    for layer in {layer for _, shapes in tiles for layer, _ in shapes}:
        filled[layer] = db.Region(scratch.shapes(layer))
        top.shapes(layer).insert(filled[layer])
    layout.delete_cell(scratch.cell_index())
    return filled


die_area = die.area()

# Activ and GatPoly fill
# Cells leave too little Activ and GatPoly for the global density rules
# (35% and 15%). Each tile holds one Activ and one GatPoly rectangle, with
# half the filler spacing (0.42 and 0.8 um) left on every side, so tiles of
# any size may abut. The widths share the tile between the two layers so
# that both end about as far above their minimum, since the free area cannot
# bring Activ to the middle of its window (35 to 55%) while GatPoly keeps its
# 15%. Smaller tiles follow in what the large ones leave.
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)


def activ_gatpoly_tile(activ_width, gatpoly_width, height):
    activ = db.Box(210, 210, 210 + activ_width, height - 210)
    gatpoly_left = activ.right + 610
    gatpoly = db.Box(gatpoly_left, 400, gatpoly_left + gatpoly_width, height - 400)
    return (gatpoly.right + 400, height), [(activ_fill, activ), (gatpoly_fill, gatpoly)]


tiles = []
for tile in front_end_tiles.split(","):
    height, activ_width, gatpoly_width = (int(value) for value in tile.split(":"))
    tiles.append(activ_gatpoly_tile(activ_width, gatpoly_width, height))
front_end = lay_tiles(free, tiles)
print(f"Activ fill +{100 * front_end[activ_fill].area() / die_area:.2f}%, GatPoly fill"
      f" +{100 * front_end[gatpoly_fill].area() / die_area:.2f}% of the die, in {free.area() / 1e6:.0f} um2 of free area")

# Metal1 and Metal2 fill
# The kit's metal fill keeps 1.5 um between its squares, which leaves the
# core's 800 um windows of Metal2 only just above the 25% minimum. Our own
# squares go first, at the rules' 0.42 um spacing to wires and to each
# other, in the core and the free area but not over the pads or SRAMs. The
# free area keeps half that spacing from the wires and each square the other
# half. The kit's fill then takes what is left and fills the pads, SRAMs and
# the other metals as before. Metal3 to Metal5 already sit near the middle
# of their window with the kit's fill alone on release 1.1's and the compact
# die's outlines. The 512-step derivative leaves an empty stretch between
# lanes 1 and 2 in the middle tier, where the kit's fill alone keeps Metal3
# and Metal4 only 2.5 and 1.0 points above the minimum, so its flow names
# those metals too, with squares at a wider pitch: at the dense pitch their
# global density rose past the 60% maximum. VCP_DENSE_FILL_METALS lists GDS
# layer numbers, each with its pitch in nm after a colon where it is not the
# dense one.
metal_free = inside_seal - macro_keepout
dense_metals = [item.split(":") for item in os.environ.get("VCP_DENSE_FILL_METALS", "8 10").split()]
for number, pitch in ((int(item[0]), int(item[1]) if len(item) > 1 else 3420) for item in dense_metals):
    drawn, pin = (number, 0), (number, 2)
    wires = db.Region()
    for layer_datatype in (drawn, pin):
        index = layout.find_layer(*layer_datatype)
        if index is not None:
            wires += db.Region(top.begin_shapes_rec(index))
    region = metal_free - wires.sized(210)
    filler = layout.layer(drawn[0], 22)
    metal = lay_tiles(region, [
        ((pitch, pitch), [(filler, db.Box(210, 210, 3210, 3210))]),
        ((1420, 1420), [(filler, db.Box(210, 210, 1210, 1210))]),
    ])
    print(f"Metal fill on {drawn[0]}/22: +{100 * metal[filler].area() / die_area:.2f}% of the die")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
