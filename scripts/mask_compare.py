"""Layer-by-layer comparison of a changed GDS with the base layout: geometric XOR against the base GDS and hashes against the base fingerprint."""

import argparse
import sys
import time

import klayout.db as db

from layout_fingerprint import FingerprintError, compare_layers, layer_label, layer_names, read_fingerprint, read_gds, top_layer_hashes

# Metal1 to Metal5 and Via1 to Via4 by layer number, every datatype
# (drawing, pin, text, filler and the rest). Every other layer must stay as
# the base has it.
CHANGEABLE = {8, 10, 30, 50, 67, 19, 29, 49, 66}

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the changed layout")
parser.add_argument("--base", help="the rebuilt base GDS, compared by XOR")
parser.add_argument("--fingerprint", help="the base fingerprint, compared by layer hashes")
parser.add_argument("--top", help="top cell name, by default the only top cell")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=500.0, help="tile size of the XOR, um")
parser.add_argument("--xor-gds", help="also write the XOR shapes to this GDS")
parser.add_argument("--name", default="check-masks")
arguments = parser.parse_args()


def layer_key(layer):
    return f"{layer[0]}/{layer[1]}"


def layer_sort(text):
    return tuple(int(part) for part in text.split("/"))


# XOR of every layer of both layouts, tile by tile
def xor_layers(changed, changed_top, base, base_top, layers):
    processor = db.TilingProcessor()
    processor.threads = min(arguments.threads, 4)
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = base.dbu
    processor.frame = base_top.bbox().to_dtype(base.dbu) + changed_top.bbox().to_dtype(changed.dbu)
    results = {}
    for number, layer in enumerate(layers):
        info = db.LayerInfo(*layer)
        processor.input(f"changed{number}", changed, changed_top.cell_index(), changed.layer(info))
        processor.input(f"base{number}", base, base_top.cell_index(), base.layer(info))
        results[layer] = db.Region()
        processor.output(f"xor{number}", results[layer])
        processor.queue(f"_output(xor{number}, changed{number} ^ base{number})")
    processor.execute("mask XOR")
    for region in results.values():
        region.merge()
    return results


status = 0
try:
    started = time.time()
    names = layer_names()
    if not arguments.base and not arguments.fingerprint:
        raise FingerprintError("neither a base GDS nor a base fingerprint to compare with")

    changed, changed_top = read_gds(arguments.gds, arguments.top)
    changed_hashes, _ = top_layer_hashes(changed, changed_top)
    actual = {layer_key(layer): {"name": layer_label(layer, names), "shapes": count, "hash": value}
              for layer, (value, count) in changed_hashes.items()}
    print(f"{arguments.gds}: {len(actual)} layers hashed in {time.time() - started:.0f} s")

    # Against the fingerprint
    by_fingerprint = {}
    if arguments.fingerprint:
        expected = read_fingerprint(arguments.fingerprint)
        by_fingerprint = {layer: text for layer, _, text in compare_layers(expected["layers"], actual)}

    # Against the rebuilt base: hashes, then the XOR
    by_base = {}
    xor = {}
    base_shapes = {}
    if arguments.base:
        base, base_top = read_gds(arguments.base, arguments.top)
        if base.dbu != changed.dbu:
            raise FingerprintError(f"database units differ: {base.dbu} in {arguments.base}, {changed.dbu} in {arguments.gds}")
        base_hashes, _ = top_layer_hashes(base, base_top)
        reference = {layer_key(layer): {"name": layer_label(layer, names), "shapes": count, "hash": value}
                     for layer, (value, count) in base_hashes.items()}
        base_shapes = {layer: entry["shapes"] for layer, entry in reference.items()}
        by_base = {layer: text for layer, _, text in compare_layers(reference, actual)}
        layers = sorted(set(changed_hashes) | set(base_hashes))
        xor_started = time.time()
        regions = xor_layers(changed, changed_top, base, base_top, layers)
        xor = {layer_key(layer): region for layer, region in regions.items()}
        print(f"XOR of {len(layers)} layers in {time.time() - xor_started:.0f} s with {min(arguments.threads, 4)} threads")
        if arguments.xor_gds:
            output = db.Layout()
            output.dbu = base.dbu
            output_top = output.create_cell(f"{changed_top.name}_xor")
            for layer, region in regions.items():
                if not region.is_empty():
                    output_top.shapes(output.layer(*layer)).insert(region)
            output.write(arguments.xor_gds)

    # Verdict per layer
    rows = []
    differing = []
    for layer in sorted(set(actual) | set(by_fingerprint) | set(xor) | set(base_shapes), key=layer_sort):
        number = int(layer.split("/")[0])
        name = actual.get(layer, {}).get("name") or layer_label(tuple(map(int, layer.split("/"))), names)
        region = xor.get(layer)
        polygons = region.count() if region is not None else None
        area = region.area() * changed.dbu * changed.dbu if region is not None else None
        differs = layer in by_fingerprint or layer in by_base or bool(polygons)
        allowed = number in CHANGEABLE
        verdict = "same" if not differs else ("changed" if allowed else "CHANGED, NOT ALLOWED")
        rows.append((layer, name, base_shapes.get(layer, "-"), actual.get(layer, {}).get("shapes", 0),
                     "-" if polygons is None else polygons, "-" if area is None else f"{area:.3f}",
                     "-" if not arguments.base else ("differs" if layer in by_base else "same"),
                     "-" if not arguments.fingerprint else ("differs" if layer in by_fingerprint else "same"), verdict))
        if differs:
            differing.append((layer, name, allowed))

    lines = [f"Mask layers of {arguments.gds} against the base"
             + (f" {arguments.base} (XOR and hashes)" if arguments.base else "")
             + (f" and {arguments.fingerprint} (hashes)" if arguments.fingerprint else "")]
    lines.append(f"{'layer':8} {'name':24} {'base':>9} {'changed':>9} {'xor':>7} {'xor um2':>12} {'hash base':>10} {'hash print':>10}  verdict")
    for row in rows:
        lines.append(f"{row[0]:8} {row[1]:24} {row[2]!s:>9} {row[3]!s:>9} {row[4]!s:>7} {row[5]:>12} {row[6]:>10} {row[7]:>10}  {row[8]}")
    changed_names = [f"{name} ({layer})" for layer, name, _ in differing]
    not_allowed = [f"{name} ({layer})" for layer, name, allowed in differing if not allowed]
    lines.append("")
    lines.append("Layers that differ: " + (", ".join(changed_names) if changed_names else "none"))
    lines.append("Layers outside Metal1 to Metal5 and Via1 to Via4 that differ: " + (", ".join(not_allowed) if not_allowed else "none"))
    if not_allowed:
        status = 1
    summary = f"layers that differ: {', '.join(changed_names)}" if changed_names else "no layer differs"
    if not_allowed:
        summary += f"; not allowed to change: {', '.join(not_allowed)}"
    verdict = f"{arguments.name}: {'FAIL' if status else 'PASS'} {summary} ({time.time() - started:.0f} s)"
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for layer, name, allowed in differing:
        row = next(row for row in rows if row[0] == layer)
        print(f"{layer:8} {name:24} xor {row[4]} polygons, {row[5]} um2, hash against base {row[6]}, "
              f"against fingerprint {row[7]}: {row[8]}")
    print(f"report {arguments.report}")
    print(verdict)
except (FingerprintError, RuntimeError) as error:
    print(f"{arguments.name}: FAIL {error}")
    status = 1
sys.exit(status)
