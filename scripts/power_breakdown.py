#!/usr/bin/env python3
"""Power by group and SRAM, SRAM energy check, and where each rail drops most."""

import argparse
import json
import math
import os
import re
import sys

# Accesses per SRAM port in a cycle where every lane issues: each lane reads
# its program SRAM and both variable halves on port A, and the checker reads
# one reference row per step. Write-back on port B follows WRITE_EN, so its
# rate is taken from the window's activity.
FULL_ISSUE_READS = {
    ("program", "A"): 1.0,
    ("variable", "A"): 1.0,
    ("reference", "A"): 1.0,
}

ROLES = (
    ("*u_program.u_macro", "program"),
    ("*u_var_high.u_macro", "variable"),
    ("*u_var_low.u_macro", "variable"),
    ("*u_reference.u_macro", "reference"),
)

STRAP_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")


class ReportError(Exception):
    pass


def glob_match(pattern, text):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


def read_figures(run):
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "pad_power_mw", "ir_drop_pct"):
        if key not in figures:
            raise ReportError(f"{path} has no figure {key}")
    return figures


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    instances = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            instances.append((name, cell, internal, switching, leakage, total))
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return instances


def group_of(name, cell, sram_masters):
    if cell in sram_masters:
        return "macros"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    # Tree buffers and inverters carry the tree builder's names. Clock gates
    # and the group and SPI clock multiplexers sit behind their wrappers.
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith("sg13g2_slgcp"):
        return "clock tree"
    if re.search(r"u_(group|spi)_mux(_\d+)?\.u_cell$", name):
        return "clock tree"
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", cell):
        return "registers"
    return "logic"


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            # The file ends with the loop that applies the values
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError(f"{path} holds no activity")
    return activity


def power_corner(run):
    path = os.path.join(run, "power", "power.tcl")
    with open(path) as handle:
        match = re.search(r"sg13g2_stdcell_(\w+?)\.lib", handle.read())
    if not match:
        raise ReportError(f"{path} names no standard cell Liberty")
    return match.group(1)


def clock_energies(liberty_path, port):
    """Rise energy of the port's clock pin, in pJ, for a read and for a write."""
    with open(liberty_path) as handle:
        text = handle.read()
    start = re.search(r"pin\s*\(\s*%s_CLK\s*\)" % port, text)
    if not start:
        raise ReportError(f"{liberty_path} has no pin {port}_CLK")
    end = re.search(r"\n\s*(bus|pin)\s*\(", text[start.end():])
    block = text[start.end(): start.end() + end.start()] if end else text[start.end():]
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)', block):
        energies[re.sub(r"\s+", "", when)] = float(value)
    read_key = f"{port}_MEN&!{port}_WEN&{port}_REN"
    write_key = f"{port}_MEN&{port}_WEN&!{port}_REN"
    if read_key not in energies or write_key not in energies:
        raise ReportError(f"{liberty_path}: no read or write energy on {port}_CLK")
    return energies[read_key], energies[write_key]


def macro_check(instances, activity, sram_masters, liberty_dir, corner, clock_hz, lines):
    lines.append("")
    lines.append(f"SRAMs against their Liberty ({corner}, clock {clock_hz / 1e6:.2f} MHz)")
    lines.append(f"{'instance':48} {'port':4} {'read/cyc':>9} {'write/cyc':>9} "
                 f"{'E_rd pJ':>8} {'E_wr pJ':>8} {'expected uW':>12} {'timer uW':>9} {'sign-off uW':>12}")
    totals = {"expected": 0.0, "timer": 0.0, "signoff": 0.0, "full": 0.0}
    for name, cell, internal, switching, leakage, total in instances:
        if cell not in sram_masters:
            continue
        role = next((label for pattern, label in ROLES if glob_match(pattern, name)), None)
        if role is None:
            raise ReportError(f"SRAM {name} is neither program, variable nor reference")
        liberty = os.path.join(liberty_dir, f"{cell}_{corner}.lib")
        ports = ("A", "B") if "_2P_" in cell else ("A",)
        first = True
        for port in ports:
            read_energy, write_energy = clock_energies(liberty, port)
            duties = []
            for pin in ("MEN", "WEN", "REN"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    raise ReportError(f"activity has no {key}")
                duties.append(activity[key][1])
            enable, write, read = duties
            # Every enable is a registered level held for whole cycles and
            # set together with its memory enable, so a duty is a rate.
            reads = min(enable, read)
            writes = min(enable, write)
            expected = (read_energy * reads + write_energy * writes) * 1e-12 * clock_hz
            # The timer weighs each condition by the product of the pins'
            # duties, as if they were independent.
            timer = (read_energy * enable * (1 - write) * read
                     + write_energy * enable * write * (1 - read)) * 1e-12 * clock_hz
            full_reads = FULL_ISSUE_READS.get((role, port), 0.0)
            full = (read_energy * full_reads + write_energy * writes) * 1e-12 * clock_hz
            signoff = internal + switching if first else 0.0
            totals["expected"] += expected
            totals["timer"] += timer
            totals["signoff"] += signoff
            totals["full"] += full
            lines.append(f"{name if first else '':48} {port:4} {reads:9.5f} {writes:9.5f} "
                         f"{read_energy:8.2f} {write_energy:8.2f} {expected * 1e6:12.2f} {timer * 1e6:9.3f} "
                         + (f"{signoff * 1e6:12.3f}" if first else f"{'':>12}"))
            first = False
    lines.append(f"{'all ten SRAMs':48} {'':4} {'':9} {'':9} {'':8} {'':8} {totals['expected'] * 1e6:12.2f} "
                 f"{totals['timer'] * 1e6:9.3f} {totals['signoff'] * 1e6:12.3f}")
    lines.append(f"expected from the window's access rates: {totals['expected'] * 1e3:.4f} mW; "
                 f"sign-off's internal and switching power of the SRAMs: {totals['signoff'] * 1e3:.4f} mW")
    lines.append(f"with every lane issuing each cycle (10 reads a cycle, writes at the window's rate): "
                 f"{totals['full'] * 1e3:.2f} mW")
    return totals


def read_sources(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    with open(path) as handle:
        match = re.search(r"set ::so::sources (.*)", handle.read())
    if not match:
        raise ReportError(f"{path} names no supply source")
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))
    if not boxes:
        raise ReportError(f"{path}: cannot read the sources")
    return [(layer, (int(x1) + int(x2)) / 2000.0, (int(y1) + int(y2)) / 2000.0) for layer, x1, y1, x2, y2 in boxes]


def worst_node(run, net):
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    worst = None
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().rsplit(",", 5)
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            node = (volts, fields[0].replace("\\", ""), fields[2], x, y)
            if worst is None or (volts < worst[0] if net == "VDD" else volts > worst[0]):
                worst = node
    if worst is None:
        raise ReportError(f"{path} holds no node")
    return worst


def read_straps(def_path, nets):
    """Stripes of each net on the grid layers, as (layer, width, x1, y1, x2, y2) in um."""
    straps = {net: [] for net in nets}
    units = None
    net = None
    inside = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net not in straps:
                    continue
                match = segment.search(line)
                if not match or match.group(1) not in STRAP_LAYERS:
                    continue
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps[net].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None:
        raise ReportError(f"{def_path} has no UNITS line")
    for net, found in straps.items():
        if not found:
            raise ReportError(f"{def_path} has no strap of {net} on {', '.join(STRAP_LAYERS)}")
        straps[net] = [(layer, width / units, x1 / units, y1 / units, x2 / units, y2 / units)
                       for layer, width, x1, y1, x2, y2 in found]
    return straps


def distance_to_segment(x, y, x1, y1, x2, y2):
    along_x = min(max(x, min(x1, x2)), max(x1, x2))
    along_y = min(max(y, min(y1, y2)), max(y1, y2))
    return math.hypot(x - along_x, y - along_y)


def ir_report(run, def_path, supply_volts, limit_pct, lines):
    lines.append("")
    lines.append(f"Static drop (limit {limit_pct}% at the measured power, {1.25 * limit_pct:.1f}% at 1.25 times)")
    straps = read_straps(def_path, ("VDD", "VSS"))
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        volts, instance, layer, x, y = worst_node(run, net)
        drop = supply_volts - volts if net == "VDD" else volts
        pct = 100.0 * drop / supply_volts
        worst_pct = max(worst_pct, pct)
        lines.append(f"{net}: worst {drop * 1e3:.3f} mV ({pct:.3f}%, {1.25 * pct:.3f}% at 1.25x) "
                     f"at ({x:.1f}, {y:.1f}) um on {layer}, {instance}")
        for strap_layer in STRAP_LAYERS:
            on_layer = [strap for strap in straps[net] if strap[0] == strap_layer]
            if not on_layer:
                raise ReportError(f"no {net} strap on {strap_layer}")
            nearest = min(on_layer, key=lambda strap: distance_to_segment(x, y, *strap[2:]))
            _, width, x1, y1, x2, y2 = nearest
            if y1 == y2:
                place = f"horizontal at y {y1:.2f} from x {min(x1, x2):.1f} to {max(x1, x2):.1f}"
            else:
                place = f"vertical at x {x1:.2f} from y {min(y1, y2):.1f} to {max(y1, y2):.1f}"
            lines.append(f"  nearest {strap_layer} strap: {width:.1f} um wide, {place}, "
                         f"{distance_to_segment(x, y, x1, y1, x2, y2):.1f} um away")
        sources = sorted(read_sources(run, net), key=lambda source: math.hypot(x - source[1], y - source[2]))
        for source_layer, source_x, source_y in sources[:2]:
            edge = "north" if source_y > y else "south"
            lines.append(f"  feed: {net} pad link on {source_layer} at ({source_x:.0f}, {source_y:.0f}) um, "
                         f"{edge} edge, {math.hypot(x - source_x, y - source_y):.0f} um away")
    return worst_pct


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    sram_masters = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                    "RM_IHPSG13_1P_256x32_c2_bm_bist")
    liberty_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    supply_volts = 1.2
    limit_pct = 1.6

    try:
        figures = read_figures(arguments.run)
        instances = read_instances(arguments.run)
        activity = read_activity(arguments.run)
        corner = power_corner(arguments.run)

        lines = [f"Power of {arguments.run}: {figures['power_mw']:.4f} mW"
                 + (f", window {figures['bench_power_from_ns']:.0f} to {figures['bench_power_to_ns']:.0f} ns"
                    if "bench_power_from_ns" in figures else "")]

        # Groups
        groups = {}
        for name, cell, internal, switching, leakage, total in instances:
            group = group_of(name, cell, sram_masters)
            sums = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            sums[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                sums[index] += value
        total_w = sum(sums[4] for sums in groups.values())
        if abs(total_w * 1e3 - figures["power_mw"]) > 0.005 * figures["power_mw"]:
            raise ReportError(f"instances add up to {total_w * 1e3:.4f} mW, report.json says {figures['power_mw']:.4f} mW")
        # Groups that sign-off also reports must agree with it
        for group, figure in (("macros", "macro_power_mw"), ("pads", "pad_power_mw")):
            group_mw = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])[4] * 1e3
            if abs(group_mw - figures[figure]) > 0.01 * figures[figure] or group_mw == 0.0:
                raise ReportError(f"{group} add up to {group_mw:.6f} mW, report.json's {figure} is {figures[figure]:.6f} mW")
        lines.append("")
        lines.append(f"{'group':12} {'instances':>9} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
        for group in ("macros", "clock tree", "registers", "logic", "pads"):
            count, internal, switching, leakage, total = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
            lines.append(f"{group:12} {count:9d} {internal * 1e3:12.4f} {switching * 1e3:13.4f} {leakage * 1e3:11.4f} "
                         f"{total * 1e3:9.4f} {100 * total / total_w:5.1f}%")
        lines.append(f"{'all':12} {sum(sums[0] for sums in groups.values()):9d} {'':12} {'':13} {'':11} {total_w * 1e3:9.4f}")
        lines.append("Clock nets count with the tree cells that drive them; register clock pins count with the registers.")

        # SRAMs one by one
        lines.append("")
        lines.append(f"{'SRAM':48} {'internal uW':>12} {'switching uW':>13} {'leakage uW':>11} {'total uW':>9}")
        for name, cell, internal, switching, leakage, total in instances:
            if cell in sram_masters:
                lines.append(f"{name:48} {internal * 1e6:12.3f} {switching * 1e6:13.3f} {leakage * 1e6:11.3f} {total * 1e6:9.3f}")

        clock_hz = activity["clk"][0] / 2.0 if "clk" in activity else None
        if not clock_hz:
            raise ReportError("activity has no clk")
        macro_check(instances, activity, sram_masters, liberty_dir, corner, clock_hz, lines)
        ir_report(arguments.run, arguments.def_path, supply_volts, limit_pct, lines)
    except (OSError, ReportError, KeyError, json.JSONDecodeError) as error:
        print(f"power-breakdown: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power-breakdown: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
