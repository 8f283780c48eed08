"""Stream the final DEF to GDS with the kit's cell, pad and SRAM layouts, bond pads and Activ and GatPoly fill."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_masters = [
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

# Activ and GatPoly fill
# Cells leave too little Activ and GatPoly for the global density rules
# (35% and 15%), and no fill may lie over a cell. The free area is the band
# inside the seal ring (whose inner edge is 36.4 um from the die edge), the
# gaps between bond pads, the core ring and the SRAM halos. Each 10.2 x 5 um
# tile holds an Activ square of 3.4 x 4.2 um and a GatPoly square of
# 4.6 x 4.2 um, 1.1 um apart, which gives 28% and 38% of the tiled area.
seal_ring_band = 38400
seal_corner = 80000
cell_clearance = 1200
bondpad_clearance = 3000
tile = db.Box(0, 0, 10200, 5000)
activ_box = db.Box(0, 0, 3400, 4200)
gatpoly_box = db.Box(4500, 0, 9100, 4200)
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)

free = db.Region(die.enlarged(-seal_ring_band, -seal_ring_band))
# The seal ring's chamfered corners reach further in
for x, y in ((die.left, die.bottom), (die.right, die.bottom), (die.left, die.top), (die.right, die.top)):
    free -= db.Region(db.Box(db.Point(x, y), db.Point(x, y)).enlarged(seal_corner, seal_corner))
keepout = db.Region()
for instance in top.each_inst():
    clearance = bondpad_clearance if instance.cell.name == "vcp_bondpad" else cell_clearance
    keepout.insert(instance.bbox().enlarged(clearance, clearance))
free -= keepout.merged()

# The tiles are laid into a scratch cell and copied into the top cell as
# plain shapes, so the fill adds no cell of its own.
fill_cell = layout.create_cell("vcp_fill_tile")
fill_cell.shapes(activ_fill).insert(activ_box)
fill_cell.shapes(gatpoly_fill).insert(gatpoly_box)
scratch = layout.create_cell("vcp_fill_scratch")
scratch.fill_region(free, fill_cell.cell_index(), tile, None, None, db.Vector(0, 0), None)

activ_shapes = db.Region()
gatpoly_shapes = db.Region()
tiles = 0
for instance in scratch.each_inst():
    for transform in instance.cell_inst.each_cplx_trans():
        activ_shapes.insert(activ_box.transformed(transform))
        gatpoly_shapes.insert(gatpoly_box.transformed(transform))
        tiles += 1
top.shapes(activ_fill).insert(activ_shapes)
top.shapes(gatpoly_fill).insert(gatpoly_shapes)
layout.delete_cell(scratch.cell_index())
layout.delete_cell(fill_cell.cell_index())

die_area = die.area()
print(f"fill: {tiles} tiles in {free.area() / 1e6:.0f} um2 of free area, Activ +{100 * activ_shapes.area() / die_area:.2f}%,"
      f" GatPoly +{100 * gatpoly_shapes.area() / die_area:.2f}% of the die")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
