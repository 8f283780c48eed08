"""Density of every filled layer of a GDS against the kit's density rules, with the margin to each bound."""

import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="vcp_chip")
parser.add_argument("--margin", type=float, default=2.0, help="least margin to any bound, in points of density")
parser.add_argument("--report", help="also write the table to this file")
arguments = parser.parse_args()

# Rule values as the kit's deck takes them: its default table, overridden by the process table
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for table in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, table)) as handle:
        rules.update(json.load(handle)["drc_rules"])

# Layer: (drawn, filler, extra layers, cut layer), then the rules as (name, minimum key, maximum key)
layers = {
    "Activ": ((1, 0), (1, 22), [(1, 20)], None),
    "GatPoly": ((5, 0), (5, 22), [], None),
    "Metal1": ((8, 0), (8, 22), [], (8, 24)),
    "Metal2": ((10, 0), (10, 22), [], (10, 24)),
    "Metal3": ((30, 0), (30, 22), [], (30, 24)),
    "Metal4": ((50, 0), (50, 22), [], (50, 24)),
    "Metal5": ((67, 0), (67, 22), [], (67, 24)),
    "TopMetal1": ((126, 0), (126, 22), [], (126, 24)),
    "TopMetal2": ((134, 0), (134, 22), [], (134, 24)),
}
global_rules = {
    "Activ": ("AFil.g/g1", "AFil_g", "AFil_g1"),
    "GatPoly": ("GFil.g", "GFil_g", None),
    "Metal1": ("M1.j/k", "M1_j", "M1_k"),
    "TopMetal1": ("TM1.c/d", "TM1_c", "TM1_d"),
    "TopMetal2": ("TM2.c/d", "TM2_c", "TM2_d"),
}
for number in range(2, 6):
    global_rules[f"Metal{number}"] = (f"M{number}.j/k", "Mn_j", "Mn_k")
window_rules = {"Activ": ("AFil.g2/g3", "AFil_g2", "AFil_g3", "AFil_g_w")}
for number in range(1, 6):
    window_rules[f"Metal{number}"] = (f"M{number}Fil.h/k", "MFil_h", "MFil_k", "MFil_h_w")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check-fill-density: FAIL no cell {arguments.top} in {arguments.gds}")
dbu = layout.dbu


def flat(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# The deck's chip area: the PR boundary, else the seal ring's boundary, else the extent
chip = flat((189, 0))
if chip.is_empty():
    chip = flat((39, 4))
if chip.is_empty():
    chip = db.Region(top.bbox())
chip.merge()
if not chip.is_box():
    sys.exit("check-fill-density: FAIL the chip boundary is not a rectangle")
chip_box = chip.bbox()
chip_area = chip_box.area()


# Window grid as the deck lays it: windows of one rule width at half-width
# steps from the chip's lower left corner, and one more row and column that
# end on the top and right edges where the steps fall short.
def window_starts(low, length, width, step):
    count = max(1 + (length - width) // step, 1)
    starts = [low + index * step for index in range(count)]
    if length > width + (count - 1) * step:
        starts.append(low + length - width)
    return starts


rows = []
failures = []
for name, (drawn, filler, extra, cut) in layers.items():
    region = flat(drawn) + flat(filler)
    for layer_datatype in extra:
        region += flat(layer_datatype)
    if cut is not None:
        region -= flat(cut)
    region.merge()
    if region.is_empty():
        failures.append(f"{name} has no shapes")
        continue

    rule, low_key, high_key = global_rules[name]
    density = 100 * region.area(chip_box) / chip_area
    rows.append((name, rule, low_key, high_key, density, density))

    if name in window_rules:
        rule, low_key, high_key, width_key = window_rules[name]
        width = int(round(rules[width_key] / dbu))
        step = width // 2
        densities = []
        for x in window_starts(chip_box.left, chip_box.width(), width, step):
            for y in window_starts(chip_box.bottom, chip_box.height(), width, step):
                window = db.Box(x, y, x + width, y + width) & chip_box
                densities.append(100 * region.area(window) / window.area())
        rows.append((name, rule, low_key, high_key, min(densities), max(densities)))

# Margin to the nearer bound: a global rule has one figure, a window rule
# is judged on its lowest and highest window.
lines = [f"{'layer':10} {'rule':12} {'min':>6} {'max':>6} {'middle':>7} {'low':>7} {'high':>7} {'margin':>7}"]
for name, rule, low_key, high_key, lowest, highest in rows:
    minimum = 100 * rules[low_key]
    maximum = 100 * rules[high_key] if high_key else None
    margin = lowest - minimum
    if maximum is not None:
        margin = min(margin, maximum - highest)
    middle = f"{(minimum + maximum) / 2:7.2f}" if maximum is not None else f"{'-':>7}"
    maximum_text = f"{maximum:6.2f}" if maximum is not None else f"{'-':>6}"
    lines.append(f"{name:10} {rule:12} {minimum:6.2f} {maximum_text} {middle} {lowest:7.2f} {highest:7.2f} {margin:7.2f}")
    if margin < arguments.margin:
        failures.append(f"{name} {rule} margin {margin:.2f} under {arguments.margin:.2f}")

lines.append(f"chip area {chip_area * dbu * dbu:.0f} um2, box {chip_box.to_dtype(dbu)}")
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

if failures:
    print("check-fill-density: FAIL " + "; ".join(failures))
    sys.exit(1)
print(f"check-fill-density: PASS every margin at least {arguments.margin:.2f} points")
