#!/usr/bin/env python3
"""Pad power of two sign-off runs, pad by pad, with the cause of each difference.

For every pad it joins the run's power by instance (internal, switching and
leakage), the toggle rate of the pad's core-side pin from the run's activity,
and the pad net table that scripts/pad_nets.tcl wrote from the run's layout and
typical parasitics: the cell that sets the pad's value, the buffers between,
the net's capacitance and the slew at the pad pin. Power over toggle rate gives
the energy of one toggle, which shows whether a pad differs because its net
switches more often or because each toggle costs more.

Exits 1 on a missing file, column or pad, a line it cannot read, or pads whose
differences do not add up to the difference of the pad totals.
"""

import argparse
import csv
import os
import re
import sys

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
NET_COLUMNS = ("pad", "cell", "pin", "net", "source", "buffers", "total_cap_pf", "slew_rise_ns", "slew_fall_ns")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
# A pad that moves by less than this is the same in both runs
SAME_W = 1e-6


class ReportError(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ReportError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise ReportError(f"{path} lacks the columns {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            raise ReportError(f"{path} line {number} has the wrong number of fields")
    return rows


def read_pad_power(run):
    path = os.path.join(run, "power", "instances.tsv")
    pads = {}
    for row in read_tsv(path, ("instance", "cell") + POWER_COLUMNS):
        if not row["instance"].startswith("u_pad_"):
            continue
        try:
            pads[row["instance"]] = {
                "cell": row["cell"],
                **{column: float(row[column]) for column in POWER_COLUMNS},
            }
        except ValueError as error:
            raise ReportError(f"{path}: {row['instance']}: {error}")
    if not pads:
        raise ReportError(f"{path} holds no pad")
    return pads


def read_activity(run, wanted):
    """Toggle rate (per second) and duty of the named pins, as instance.pin."""
    path = os.path.join(run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path}: unread line: {line.strip()}")
            name = match["name"].replace("\\", "")
            if name in wanted:
                found[name] = (float(match["rate"]), float(match["duty"]))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise ReportError(f"{path} has no activity for {', '.join(missing)}")
    return found


def read_nets(path):
    return {row["pad"]: row for row in read_tsv(path, NET_COLUMNS)}


def describe(run, nets_path):
    power = read_pad_power(run)
    nets = read_nets(nets_path)
    signal = [pad for pad in power if pad in nets]
    unknown = [pad for pad in nets if pad not in power]
    if unknown:
        raise ReportError(f"{nets_path} names pads that {run} has no power for: {', '.join(unknown)}")
    # Supply pads have no core-side signal; every other pad must be traced
    untraced = [pad for pad in power if pad not in nets and not re.fullmatch(r"sg13g2_IOPad(IO)?V(dd|ss)", power[pad]["cell"])]
    if untraced:
        raise ReportError(f"{nets_path} has no net for the signal pads {', '.join(sorted(untraced))}")
    pins = {f"{pad}.{nets[pad]['pin']}": pad for pad in signal}
    activity = read_activity(run, pins)
    for pin, pad in pins.items():
        power[pad]["rate"], power[pad]["duty"] = activity[pin]
        power[pad].update({key: nets[pad][key] for key in NET_COLUMNS[3:]})
    return power


def short(name):
    return name.split("/")[0].replace("u_core.", "").split("$")[0]


def energy_pj(pad, column):
    return pad[column] / pad["rate"] * 1e12 if pad.get("rate") else None


def fmt(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="sign-off run folder compared against")
    parser.add_argument("--run", required=True, help="sign-off run folder compared")
    parser.add_argument("--base-nets", required=True, help="pad net table of the base run")
    parser.add_argument("--run-nets", required=True, help="pad net table of the compared run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = describe(args.base, args.base_nets)
        run = describe(args.run, args.run_nets)
    except ReportError as error:
        print(f"pad-power: FAIL {error}")
        return 1
    if set(base) != set(run):
        print(f"pad-power: FAIL the runs have different pads: {sorted(set(base) ^ set(run))}")
        return 1

    base_name = os.path.basename(os.path.normpath(args.base))
    run_name = os.path.basename(os.path.normpath(args.run))
    # Two runs of one configuration share a folder name: tell them apart
    if base_name == run_name:
        base_name, run_name = f"{base_name} (base)", f"{run_name} (run)"
    lines = [f"# Pad power, {run_name} against {base_name}, written by scripts/pad_power.py",
             f"# base {os.path.normpath(args.base)}, run {os.path.normpath(args.run)}",
             "# power in mW, toggle rate in M/s, energy per toggle in pJ, capacitance of the core-side net in pF,",
             "# slew at the pad's core pin (rise/fall) in ns at the typical corner", ""]

    totals = {}
    for name, pads in ((base_name, base), (run_name, run)):
        totals[name] = {column: sum(pad[column] for pad in pads.values()) for column in POWER_COLUMNS}
    lines.append(f"{'pads (' + str(len(base)) + ')':24} {'internal':>10} {'switching':>10} {'leakage':>12} {'total':>10}")
    for name in (base_name, run_name):
        t = totals[name]
        lines.append(f"{name:24} {t['internal_w']*1e3:10.4f} {t['switching_w']*1e3:10.4f} {t['leakage_w']*1e3:12.7f} {t['total_w']*1e3:10.4f}")
    delta = {column: totals[run_name][column] - totals[base_name][column] for column in POWER_COLUMNS}
    lines.append(f"{'difference':24} {delta['internal_w']*1e3:+10.4f} {delta['switching_w']*1e3:+10.4f} {delta['leakage_w']*1e3:+12.7f} {delta['total_w']*1e3:+10.4f}")
    lines.append("")

    # Pads grouped by their port's name, as the pad tables group them
    groups = {}
    for pad in base:
        groups.setdefault(re.sub(r"_[a-z]?[0-9]+$", "", pad[len("u_pad_"):]), []).append(pad)
    lines.append(f"{'group':24} {base_name:>18} {run_name:>18} {'difference':>11}")
    for group in sorted(groups, key=lambda g: -sum(run[p]["total_w"] for p in groups[g])):
        before = sum(base[p]["total_w"] for p in groups[group]) * 1e3
        after = sum(run[p]["total_w"] for p in groups[group]) * 1e3
        lines.append(f"{group + ' (' + str(len(groups[group])) + ')':24} {before:18.4f} {after:18.4f} {after - before:+11.4f}")
    lines.append("")

    differing = sorted((pad for pad in base if abs(run[pad]["total_w"] - base[pad]["total_w"]) >= SAME_W),
                       key=lambda pad: -abs(run[pad]["total_w"] - base[pad]["total_w"]))
    lines.append(f"Pads that differ by {SAME_W * 1e3:g} mW or more: {len(differing)}")
    for pad in differing:
        if "source" not in base[pad] or "source" not in run[pad]:
            print(f"pad-power: FAIL {pad} differs but has no core-side net")
            return 1
        lines.append("")
        lines.append(f"{pad} ({base[pad]['cell']}): {(run[pad]['total_w'] - base[pad]['total_w']) * 1e3:+.4f} mW")
        lines.append(f"  {'run':24} {'value set by':44} {'buffers':26} {'cap':>6} {'slew':>11} {'rate':>7} {'internal':>9} {'switching':>9} {'total':>8} {'E int':>6} {'E sw':>6}")
        for name, pad_run in ((base_name, base[pad]), (run_name, run[pad])):
            slew = f"{float(pad_run['slew_rise_ns']):.2f}/{float(pad_run['slew_fall_ns']):.2f}"
            lines.append(
                f"  {name:24} {short(pad_run['source']):44} {pad_run['buffers']:26} {float(pad_run['total_cap_pf']):6.3f} {slew:>11} "
                f"{pad_run['rate'] / 1e6:7.2f} {pad_run['internal_w'] * 1e3:9.4f} {pad_run['switching_w'] * 1e3:9.4f} "
                f"{pad_run['total_w'] * 1e3:8.4f} {fmt(energy_pj(pad_run, 'internal_w'), digits=2):>6} {fmt(energy_pj(pad_run, 'switching_w'), digits=2):>6}")
    explained = sum(run[pad]["total_w"] - base[pad]["total_w"] for pad in differing)
    rest = delta["total_w"] - explained
    lines.append("")
    lines.append(f"Differing pads add up to {explained * 1e3:+.4f} mW of the {delta['total_w'] * 1e3:+.4f} mW; "
                 f"the other {len(base) - len(differing)} pads {rest * 1e3:+.4f} mW")

    # Which pads switch at all, in each run: the value source and its rate
    lines.append("")
    lines.append("Output pads that switch in either run (rate in M/s)")
    for pad in sorted(base):
        if "source" not in base[pad] or base[pad]["cell"].startswith("sg13g2_IOPadIn"):
            continue
        if base[pad].get("rate") or run[pad].get("rate"):
            lines.append(f"  {pad:18} {short(base[pad]['source']):44} {base[pad]['rate'] / 1e6:7.2f}   "
                         f"{short(run[pad]['source']):44} {run[pad]['rate'] / 1e6:7.2f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(rest) >= SAME_W * (len(base) - len(differing) + 1):
        print(f"pad-power: FAIL the pads left out differ by {rest * 1e3:+.4f} mW")
        return 1
    print(f"pad-power: {len(differing)} pads differ, {explained * 1e3:+.4f} mW of {delta['total_w'] * 1e3:+.4f} mW, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
