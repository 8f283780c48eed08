#!/usr/bin/env python3
"""Read an antenna deck's report, name the net and gate of every marker, and judge it.

Markers are gates. Each is placed in the DEF by location: the instance that
holds it, the nearest input pin of that instance, and the pin's net. The
kit's form fails on any marker. The stricter form fails on a marker whose
ratio is over its limit by more than the allowance, and on any marker that
has no ratio to judge. The report lists every rule of the deck with its
limit and its number of markers, zeros included.
"""

import argparse
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
VIA_KEYS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
EXPECTED_RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                  + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METALS]
                  + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS])


class ReportError(Exception):
    pass


# deck report
def ratio_key(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return METAL_KEYS[layer]
    if kind in ("Ant.d", "Ant.f"):
        return VIA_KEYS[layer]
    return None


def read_markers(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} cannot be read: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        description = category.findtext("description") or ""
        number = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.? *$", description)
        if number:
            limits[name] = float(number.group(1))
        elif ratio_key(name) is None and name.startswith("Ant."):
            limits[name] = None
        else:
            raise ReportError(f"rule {name} gives no limit: '{description}'")
    missing = [rule for rule in EXPECTED_RULES if rule not in limits]
    if missing:
        raise ReportError(f"the report has no rule {', '.join(missing)}")

    markers = []
    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise ReportError(f"marker of unknown rule '{rule}'")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon:", "box:")):
                numbers = [float(n) for n in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text.split(":", 1)[1])]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ReportError(f"cannot read the shape '{text}'")
                xs, ys = numbers[0::2], numbers[1::2]
                shape = (min(xs), min(ys), max(xs), max(ys))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                raise ReportError(f"cannot read the value '{text}' of a {rule} marker")
            values[match.group(1)] = float(match.group(2))
        if shape is None:
            raise ReportError(f"a {rule} marker has no shape")
        key = ratio_key(rule)
        if key is not None and key not in values:
            raise ReportError(f"a {rule} marker has no {key}")
        ratio = values[key] if key else None
        markers.append({"rule": rule, "box": shape, "ratio": ratio, "limit": limits[rule]})
    return markers, limits


# LEF and DEF
def read_lef_macros(paths, wanted):
    macros = {}
    for path in paths:
        macro = pin = direction = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in wanted else None
                if macro:
                    macros[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "RECT" and pin and direction == "INPUT":
                rect = [float(n) for n in words[1:5]]
                macros[macro]["pins"].setdefault(pin, []).append(rect)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    absent = sorted(set(wanted) - set(macros))
    if absent:
        raise ReportError(f"no LEF gives {', '.join(absent)}")
    return macros


def def_statements(path, section):
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == section
            continue
        if words[:2] == ["END", section]:
            return
        statement.extend(words)
        if words and words[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            break
    if not units:
        raise ReportError(f"{path} gives no units")
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            components[words[1]] = (words[2], float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
    pin_nets = {}
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        net = words[1]
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            pin_nets[(words[position + 1], words[position + 2])] = net
            position += 4
    return components, pin_nets


def place(x, y, size, origin_x, origin_y, orientation):
    width, height = size
    placed = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]
    return origin_x + placed[0], origin_y + placed[1]


def extent(size, orientation):
    return size if orientation in ("N", "S", "FN", "FS") else (size[1], size[0])


class Locator:
    """Instances in 50 um bins, for point lookup."""
    BIN = 50.0

    def __init__(self, components, macros):
        self.components = components
        self.macros = macros
        self.bins = {}
        for name, (master, x, y, orientation) in components.items():
            width, height = extent(macros[master]["size"], orientation)
            for bx in range(int(x // self.BIN), int((x + width) // self.BIN) + 1):
                for by in range(int(y // self.BIN), int((y + height) // self.BIN) + 1):
                    self.bins.setdefault((bx, by), []).append((name, x, y, x + width, y + height))

    def at(self, x, y):
        for name, x1, y1, x2, y2 in self.bins.get((int(x // self.BIN), int(y // self.BIN)), []):
            if x1 <= x <= x2 and y1 <= y <= y2:
                return name
        return None

    def nearest_input(self, name, x, y):
        master, origin_x, origin_y, orientation = self.components[name]
        macro = self.macros[master]
        best = None
        for pin, rects in macro["pins"].items():
            for x1, y1, x2, y2 in rects:
                ax, ay = place(x1, y1, macro["size"], origin_x, origin_y, orientation)
                bx, by = place(x2, y2, macro["size"], origin_x, origin_y, orientation)
                dx = max(min(ax, bx) - x, 0, x - max(ax, bx))
                dy = max(min(ay, by) - y, 0, y - max(ay, by))
                distance = math.hypot(dx, dy)
                if best is None or distance < best[1]:
                    best = (pin, distance)
        return best


def gate_kind(master, pin):
    if master.startswith("sg13g2_IOPad"):
        return "output pad input" if pin and pin.startswith("c2p") else "pad"
    if master.startswith("RM_IHPSG13"):
        return "SRAM pin"
    return "standard cell"


# report
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--form", choices=["kit", "strict"], required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--allowance", type=float, default=0.10, help="ratio over the limit that may stand, stricter form")
    parser.add_argument("--seconds", help="file with the deck's run time")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        markers, limits = read_markers(args.lyrdb)
        components, pin_nets = read_def(args.def_file)
        lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        macros = read_lef_macros(lefs, {master for master, *_ in components.values()})
        seconds = open(args.seconds).read().split()[0] if args.seconds else "-"
        float(seconds) if seconds != "-" else None
    except (ReportError, OSError, ValueError, IndexError) as error:
        text = f"antenna {args.level} {args.form}: FAIL {error}\n"
        open(args.report, "w").write(text)
        print(text, end="")
        return 1

    locator = Locator(components, macros)
    for marker in markers:
        x1, y1, x2, y2 = marker["box"]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        marker["at"] = (x, y)
        instance = locator.at(x, y)
        marker["instance"] = instance or "-"
        marker["master"] = components[instance][0] if instance else "-"
        nearest = locator.nearest_input(instance, x, y) if instance else None
        marker["pin"], marker["pin_distance"] = nearest if nearest else ("-", float("nan"))
        marker["net"] = pin_nets.get((instance, marker["pin"]), "-") if instance else "-"
        marker["gate"] = gate_kind(marker["master"], marker["pin"]) if instance else "outside every instance"
        if marker["ratio"] is None:
            marker["verdict"] = "fails, no ratio"
        elif args.form == "kit":
            marker["verdict"] = "fails"
        elif marker["ratio"] > marker["limit"] * (1 + args.allowance):
            marker["verdict"] = "fails"
        else:
            marker["verdict"] = "stands"

    with open(args.csv, "w") as out:
        out.write("rule,x_um,y_um,ratio,limit,net,instance,master,pin,pin_distance_um,gate,verdict\n")
        for marker in markers:
            ratio = f"{marker['ratio']:.1f}" if marker["ratio"] is not None else ""
            out.write(f"{marker['rule']},{marker['at'][0]:.3f},{marker['at'][1]:.3f},{ratio},{marker['limit'] if marker['limit'] is not None else ''},"
                      f"{marker['net']},{marker['instance']},{marker['master']},{marker['pin']},"
                      f"{marker['pin_distance']:.2f},{marker['gate']},{marker['verdict']}\n")

    by_rule = {}
    for marker in markers:
        by_rule[marker["rule"]] = by_rule.get(marker["rule"], 0) + 1
    by_net = {}
    for marker in markers:
        by_net.setdefault(marker["net"], []).append(marker)
    failing = [marker for marker in markers if marker["verdict"] != "stands"]
    verdict = "FAIL" if failing else "PASS"
    lines = [f"antenna {args.level} {args.form}: {verdict} {len(markers)} markers on {len(by_net)} nets, "
             f"{len(failing)} failing, deck {seconds} s"]
    lines.append(f"markers by rule, {len(limits)} rules in the report:")
    lines.append(f"  {'rule':<18} {'limit':>6} {'markers':>7}")
    for rule in EXPECTED_RULES + sorted(set(limits) - set(EXPECTED_RULES)):
        limit = f"{limits[rule]:g}" if limits[rule] is not None else "-"
        lines.append(f"  {rule:<18} {limit:>6} {by_rule.get(rule, 0):>7}")
    if by_net:
        lines.append(f"{'net':<48} {'first rule':<16} {'worst ratio':>11} {'limit':>6} {'gates':>5}  gate, verdict")
    for net, group in sorted(by_net.items(), key=lambda item: -max(m["ratio"] or 0 for m in item[1])):
        first = min(group, key=lambda m: EXPECTED_RULES.index(m["rule"]))
        worst = max(group, key=lambda m: (m["ratio"] or 0) / (m["limit"] or 1))
        gates = len({(m["instance"], m["box"]) for m in group})
        kinds = sorted({m["gate"] for m in group})
        verdicts = sorted({m["verdict"] for m in group})
        ratio = f"{worst['ratio']:.1f}" if worst["ratio"] is not None else "-"
        lines.append(f"{net:<48} {first['rule']:<16} {ratio:>11} {worst['limit'] or '-':>6} {gates:>5}  "
                     f"{'/'.join(kinds)} {worst['instance']}/{worst['pin']}, {'/'.join(verdicts)}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
