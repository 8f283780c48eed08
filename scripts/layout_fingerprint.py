"""Fingerprint of a layout's placed cells and GDS layers, and its check against a committed one."""

import argparse
import collections
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Rows are cut into bins of this width, each with its own count and hash,
# so that a differing row can be narrowed to a few cells.
BIN_WIDTH = 40000
LIST_LIMIT = 20


class FingerprintError(Exception):
    pass


def digest(text, size=8):
    return hashlib.blake2b(text.encode(), digest_size=size).hexdigest()


# Layer names from the kit's layer properties
def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise FingerprintError(f"no layer table {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise FingerprintError(f"no layers read from {path}")
    return names


def layer_label(layer, names):
    return names.get(layer, f"unnamed.{layer[0]}.{layer[1]}")


# DEF: units, die, rows and components
def read_def(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"no DEF {path}")
    design = units = die = None
    rows = []
    components = []
    declared = None
    in_components = False
    complete = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement.strip(), ""
                if text == ";":
                    continue
                components.append(parse_component(text, path, number))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = " ".join(re.findall(r"-?\d+", line))
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", line.strip())
                if not match:
                    raise FingerprintError(f"{path}:{number}: row not parsed: {line.strip()}")
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                rows.append({
                    "name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                    "count_x": int(count_x), "count_y": int(count_y),
                    "step_x": int(step_x or 0), "step_y": int(step_y or 0),
                })
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            elif words[:2] == ["END", "DESIGN"]:
                complete = True
    if design is None or units is None or die is None:
        raise FingerprintError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not complete:
        raise FingerprintError(f"{path}: no END DESIGN, so the file is cut short")
    if declared is None:
        raise FingerprintError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise FingerprintError(f"{path}: {len(components)} components read where the section declares {declared}")
    if not rows:
        raise FingerprintError(f"{path}: no ROW")
    return {"design": design, "units": units, "die": die, "rows": rows, "components": components}


def parse_component(text, path, number):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 4 or words[0] != "-":
        raise FingerprintError(f"{path}:{number}: component not parsed: {text}")
    component = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": "-"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
            except (IndexError, ValueError):
                raise FingerprintError(f"{path}:{number}: placement not parsed: {text}") from None
    return component


def entry(component):
    return f"{component['name']} {component['master']} {component['x']} {component['y']} {component['orient']}"


def row_of(component, rows_by_y):
    for row in rows_by_y.get(component["y"], ()):
        width = max(row["count_x"] * row["step_x"], 1)
        if row["x"] <= component["x"] < row["x"] + width:
            return row
    return None


# Components by row, and those outside every row
def sort_into_rows(definition):
    rows_by_y = collections.defaultdict(list)
    for row in definition["rows"]:
        for index in range(row["count_y"]):
            rows_by_y[row["y"] + index * row["step_y"]].append(row)
    members = {row["name"]: [] for row in definition["rows"]}
    others = []
    for component in definition["components"]:
        row = row_of(component, rows_by_y) if component["x"] is not None else None
        if row is None:
            others.append(component)
        else:
            members[row["name"]].append(component)
    return members, others


def row_bins(row, cells):
    count = max(-(-row["count_x"] * row["step_x"] // BIN_WIDTH), 1)
    bins = [[] for _ in range(count)]
    for cell in cells:
        bins[(cell["x"] - row["x"]) // BIN_WIDTH].append(entry(cell))
    return bins


def entries_hash(entries):
    return digest("\n".join(sorted(entries)))


# GDS: a hash per layer over the hierarchy
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise FingerprintError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise FingerprintError(f"{path} not read: {error}") from None
    if len(layout.top_cells()) != 1:
        raise FingerprintError(f"{path}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    if top_name is not None and top.name != top_name:
        raise FingerprintError(f"{path}: top cell {top.name}, not {top_name}")
    return layout, top


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return shape.to_s()


def placement_key(transformation):
    if transformation.is_ortho() and not transformation.is_mag():
        return str(transformation.s_trans())
    return str(transformation)


# Each cell gets, per layer, the sum modulo 2^128 of a digest of every own
# shape and of every placement of a child that has content on the layer (the
# child's own sum with the placement's transformation). The sum depends
# neither on cell names nor on the order of shapes, and arrays count element
# by element, so a writer that arranges the same layout differently gives the
# same hashes.
def layer_hashes(layout):
    modulus = 1 << 128
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    sums = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        cell_sums = collections.defaultdict(int)
        cell_counts = collections.defaultdict(int)
        for index, layer in layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            cell_sums[layer] += sum(int(digest(shape_key(shape), 16), 16) for shape in shapes.each())
            cell_counts[layer] += shapes.size()
        for instance in cell.each_inst():
            child_sums = sums[instance.cell_index]
            if not child_sums:
                continue
            child_counts = counts[instance.cell_index]
            for transformation in instance.cell_inst.each_cplx_trans():
                placement = placement_key(transformation)
                for layer, child_sum in child_sums.items():
                    cell_sums[layer] += int(digest(f"{child_sum:032x} {placement}", 16), 16)
                    cell_counts[layer] += child_counts[layer]
        sums[cell_index] = {layer: value % modulus for layer, value in cell_sums.items()}
        counts[cell_index] = dict(cell_counts)
    return sums, counts


def top_layer_hashes(layout, top):
    sums, counts = layer_hashes(layout)
    index = top.cell_index()
    return {layer: (f"{sums[index][layer]:032x}", counts[index][layer]) for layer in sums[index]}, sums


# Metal and via layers up to TopMetal2. A cell with content beyond these
# (bond pad, seal ring) that the DEF does not place is listed in full.
STACK_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


# Fingerprint lines
def fingerprint_lines(def_path, gds_path, source):
    definition = read_def(def_path)
    names = layer_names()
    lines = [f"# Base fingerprint of {definition['design']}, generated by scripts/layout_fingerprint.py from {source}"]
    lines.append(f"design {definition['design']} units {definition['units']} die {definition['die']} bin {BIN_WIDTH}")

    members, others = sort_into_rows(definition)
    for row in definition["rows"]:
        cells = members[row["name"]]
        bins = " ".join(f"{len(entries)}:{digest(chr(10).join(sorted(entries)), 3) if entries else '-'}"
                        for entries in row_bins(row, cells))
        lines.append(f"row {row['name']} {row['site']} {row['x']} {row['y']} {row['orient']} "
                     f"{row['count_x']}x{row['count_y']} {row['step_x']} {row['step_y']} "
                     f"cells {len(cells)} {entries_hash(entry(cell) for cell in cells)} bins {bins}")
    for component in sorted(others, key=lambda component: component["name"]):
        lines.append(f"instance {component['name']} {component['master']} {component['status']} "
                     f"{component['x']} {component['y']} {component['orient']}")
    masters = collections.Counter(component["master"] for component in definition["components"])
    for master, count in sorted(masters.items()):
        lines.append(f"master {master} {count}")

    layout, top = read_gds(gds_path, definition["design"])
    hashes, cell_sums = top_layer_hashes(layout, top)
    lines.append(f"gds {top.name} dbu {layout.dbu:g}")
    extra = []
    for instance in top.each_inst():
        child = instance.cell
        if child.name in masters:
            continue
        if all(layer[0] in STACK_LAYERS for layer in cell_sums[child.cell_index()]):
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            extra.append(f"gds-instance {child.name} {placement_key(transformation)}")
    lines.extend(sorted(extra))
    for layer in sorted(hashes):
        value, count = hashes[layer]
        lines.append(f"layer {layer[0]}/{layer[1]} {layer_label(layer, names)} shapes {count} {value}")
    return lines, definition


def parse_fingerprint(lines, origin):
    fingerprint = {"header": {}, "rows": {}, "instances": {}, "masters": {}, "gds_instances": collections.Counter(), "layers": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind in ("design", "gds"):
                fingerprint["header"][kind] = " ".join(words[1:])
            elif kind == "row":
                marker = words.index("bins")
                fingerprint["rows"][words[1]] = {
                    "geometry": " ".join(words[2:9]),
                    "cells": int(words[10]),
                    "hash": words[11],
                    "bins": words[marker + 1:],
                }
            elif kind == "instance":
                fingerprint["instances"][words[1]] = " ".join(words[2:])
            elif kind == "master":
                fingerprint["masters"][words[1]] = int(words[2])
            elif kind == "gds-instance":
                fingerprint["gds_instances"][" ".join(words[1:])] += 1
            elif kind == "layer":
                fingerprint["layers"][words[1]] = {"name": words[2], "shapes": int(words[4]), "hash": words[5]}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise FingerprintError(f"{origin}:{number}: line not parsed: {line.strip()[:80]}") from None
    for part in ("design", "gds"):
        if part not in fingerprint["header"]:
            raise FingerprintError(f"{origin}: no {part} line")
    if not fingerprint["rows"] or not fingerprint["layers"]:
        raise FingerprintError(f"{origin}: no rows or no layers")
    return fingerprint


def read_fingerprint(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"no fingerprint {path}")
    with open(path) as handle:
        return parse_fingerprint(handle.read().splitlines(), path)


def limited(items):
    items = list(items)
    shown = items[:LIST_LIMIT]
    if len(items) > LIST_LIMIT:
        shown.append(f"... and {len(items) - LIST_LIMIT} more")
    return shown


# Comparison
def compare_layers(expected, actual):
    differences = []
    for layer in sorted(set(expected) | set(actual), key=lambda text: tuple(int(part) for part in text.split("/"))):
        if layer not in actual:
            differences.append((layer, expected[layer]["name"], f"missing ({expected[layer]['shapes']} shapes in the base)"))
        elif layer not in expected:
            differences.append((layer, actual[layer]["name"], f"not in the base ({actual[layer]['shapes']} shapes)"))
        elif expected[layer]["hash"] != actual[layer]["hash"] or expected[layer]["shapes"] != actual[layer]["shapes"]:
            differences.append((layer, expected[layer]["name"],
                                f"content differs ({expected[layer]['shapes']} shapes in the base, {actual[layer]['shapes']} now)"))
    return differences


def row_differences(name, expected, actual, members):
    report = [f"row {name}: {expected['cells']} cells in the base, {actual['cells']} now"]
    if expected["geometry"] != actual["geometry"]:
        report.append(f"  row itself differs: base {expected['geometry']}, now {actual['geometry']}")
    bins = [index for index, (old, new) in enumerate(zip(expected["bins"], actual["bins"])) if old != new]
    row_x = int(expected["geometry"].split()[1])
    cells = members.get(name, [])
    for index in bins[:LIST_LIMIT]:
        low = row_x + index * BIN_WIDTH
        inside = sorted(entry(cell) for cell in cells if low <= cell["x"] < low + BIN_WIDTH)
        base_count = expected["bins"][index].split(":")[0] if index < len(expected["bins"]) else 0
        report.append(f"  x {low} to {low + BIN_WIDTH}: {base_count} cells in the base, {len(inside)} now: "
                      + ("; ".join(inside) if inside else "none"))
    if len(bins) > LIST_LIMIT:
        report.append(f"  ... and {len(bins) - LIST_LIMIT} more bins")
    return report


# Cells of the differing rows, named against a reference DEF (the rebuilt
# base). Only rows where the reference itself matches the fingerprint are
# used, so every cell listed is one that changed.
def reference_differences(path, differing_rows, expected_rows, definition, members):
    reference = read_def(path)
    reference_members, _ = sort_into_rows(reference)
    base_place = {component["name"]: entry(component) for component in reference["components"]}
    now_place = {component["name"]: entry(component) for component in definition["components"]}
    changed = set()
    unmatched = []
    for name in differing_rows:
        cells = reference_members.get(name)
        if cells is None or entries_hash(entry(cell) for cell in cells) != expected_rows[name]["hash"]:
            unmatched.append(name)
            continue
        old = {entry(cell) for cell in cells}
        new = {entry(cell) for cell in members.get(name, [])}
        changed.update(text.split()[0] for text in old ^ new)
    report = [f"against {path}: {len(changed)} cells differ in {len(differing_rows) - len(unmatched)} rows"]
    for name in sorted(changed)[:LIST_LIMIT]:
        base = " ".join(base_place[name].split()[1:]) if name in base_place else "absent"
        now = " ".join(now_place[name].split()[1:]) if name in now_place else "absent"
        report.append(f"  {name}: base {base}, now {now}")
    if len(changed) > LIST_LIMIT:
        report.append(f"  ... and {len(changed) - LIST_LIMIT} more cells")
    if unmatched:
        report.append(f"  {len(unmatched)} differing rows differ in the reference too: " + ", ".join(limited(unmatched)))
    return report


def check(arguments):
    expected = read_fingerprint(arguments.fingerprint)
    lines, definition = fingerprint_lines(arguments.def_file, arguments.gds, "the layout under check")
    actual = parse_fingerprint(lines, "the layout under check")
    members, _ = sort_into_rows(definition)

    report = []
    for part in ("design", "gds"):
        if expected["header"][part] != actual["header"][part]:
            report.append(f"{part}: base {expected['header'][part]}, now {actual['header'][part]}")

    differing_rows = []
    for name in list(expected["rows"]) + [name for name in actual["rows"] if name not in expected["rows"]]:
        if name not in actual["rows"]:
            report.append(f"row {name}: missing")
            differing_rows.append(name)
        elif name not in expected["rows"]:
            report.append(f"row {name}: not in the base ({actual['rows'][name]['cells']} cells)")
            differing_rows.append(name)
        elif expected["rows"][name] != actual["rows"][name]:
            if len(differing_rows) < LIST_LIMIT:
                report.extend(row_differences(name, expected["rows"][name], actual["rows"][name], members))
            else:
                report.append(f"row {name}: {expected['rows'][name]['cells']} cells in the base, {actual['rows'][name]['cells']} now")
            differing_rows.append(name)
    if arguments.reference_def and differing_rows:
        matched_rows = [name for name in differing_rows if name in expected["rows"]]
        report.extend(reference_differences(arguments.reference_def, matched_rows, expected["rows"], definition, members))

    instance_count = 0
    for name in sorted(set(expected["instances"]) | set(actual["instances"])):
        old = expected["instances"].get(name)
        new = actual["instances"].get(name)
        if old != new:
            instance_count += 1
            report.append(f"instance {name}: base {old or 'not outside rows'}, now {new or 'not outside rows'}")

    master_changes = [f"{master} {expected['masters'].get(master, 0)} -> {actual['masters'].get(master, 0)}"
                      for master in sorted(set(expected["masters"]) | set(actual["masters"]))
                      if expected["masters"].get(master) != actual["masters"].get(master)]
    if master_changes:
        report.append("masters: " + ", ".join(limited(master_changes)))

    missing = expected["gds_instances"] - actual["gds_instances"]
    added = actual["gds_instances"] - expected["gds_instances"]
    for text in limited(sorted(missing.elements())):
        report.append(f"gds-instance missing: {text}")
    for text in limited(sorted(added.elements())):
        report.append(f"gds-instance not in the base: {text}")

    layer_changes = compare_layers(expected["layers"], actual["layers"])
    for layer, name, text in layer_changes:
        report.append(f"layer {layer} {name}: {text}")

    for line in report:
        print(line)
    subject = f"{arguments.def_file} and {arguments.gds}"
    if report:
        counts = {
            "rows": len(differing_rows),
            "instances outside rows": instance_count,
            "master counts": len(master_changes),
            "GDS placements": sum(missing.values()) + sum(added.values()),
            "layers": len(layer_changes),
        }
        print(f"{arguments.name}: FAIL {subject} differ from {arguments.fingerprint} in "
              + ", ".join(f"{part} {count}" for part, count in counts.items()))
        return 1
    print(f"{arguments.name}: PASS {subject} match {arguments.fingerprint} "
          f"({len(definition['components'])} cells, {len(actual['rows'])} rows, {len(actual['layers'])} layers)")
    return 0


def write(arguments):
    lines, _ = fingerprint_lines(arguments.def_file, arguments.gds, arguments.source)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: {len(lines)} lines")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write_parser = commands.add_parser("write")
    write_parser.add_argument("def_file")
    write_parser.add_argument("gds")
    write_parser.add_argument("--out", required=True)
    write_parser.add_argument("--source", required=True, help="the layout's origin as the header line gives it")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("def_file")
    check_parser.add_argument("gds")
    check_parser.add_argument("--fingerprint", required=True)
    check_parser.add_argument("--reference-def", help="a DEF whose rows that match the fingerprint name the cells that differ")
    check_parser.add_argument("--name", default="check-base")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except FingerprintError as error:
        print(f"{getattr(arguments, 'name', 'base-fingerprint')}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
