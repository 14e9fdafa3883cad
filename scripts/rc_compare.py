#!/usr/bin/env python3
"""Net-by-net comparison of estimated and extracted parasitics."""

import re
import sys
from collections import defaultdict


def read_spef(path):
    name_map = {}
    nets = {}
    r_scale = 1.0
    c_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                name = name_map.get(name, name).replace("\\", "")
                net = nets[name] = [0.0, 0.0]
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN") or line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                name_map[key] = value.strip()
            elif section in ("cap", "res") and line.strip():
                net[section == "res"] += float(line.split()[-1])
    for values in nets.values():
        values[0] *= c_scale
        values[1] *= r_scale
    return nets


def read_def_lengths(path):
    """Routed length per layer and net, in microns."""
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    in_nets = False
    net = None
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS ") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS ")
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*\s]+\)\s*)+)", stripped):
                layer = match.group(1)
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", match.group(2))
                x0 = y0 = None
                for xs, ys in points:
                    x = x0 if xs == "*" else int(xs)
                    y = y0 if ys == "*" else int(ys)
                    if x0 is not None:
                        lengths[net][layer] += (abs(x - x0) + abs(y - y0)) / units
                    x0, y0 = x, y
    return lengths


def weighted_median(pairs):
    pairs = sorted(pairs)
    total = sum(weight for _, weight in pairs)
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= total / 2:
            return value
    return float("nan")


def summary(rows, index):
    ratios = [(row[index], row[-1]) for row in rows if row[index] == row[index]]
    plain = sorted(ratio for ratio, _ in ratios)
    if not plain:
        return "n/a"
    quart = lambda q: plain[int(q * (len(plain) - 1))]
    total = sum(weight for _, weight in ratios)
    return "nets %6d  median %.3f  p10 %.3f  p90 %.3f  length-weighted median %.3f  length-weighted mean %.3f" % (
        len(plain), quart(0.5), quart(0.1), quart(0.9), weighted_median(ratios),
        sum(r * w for r, w in ratios) / total if total else float("nan"))


def main():
    estimate_path, extracted_path, def_path, clock_file = sys.argv[1:5]
    print("Reading", estimate_path)
    estimate = read_spef(estimate_path)
    print("Reading", extracted_path)
    extracted = read_spef(extracted_path)
    print("Reading", def_path)
    lengths = read_def_lengths(def_path)
    clock_nets = set(open(clock_file).read().split())

    groups = defaultdict(list)
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    layer_totals = defaultdict(float)
    for name, (est_cap, est_res) in estimate.items():
        if name not in extracted or name not in lengths:
            continue
        ext_cap, ext_res = extracted[name]
        per_layer = lengths[name]
        length = sum(per_layer.values())
        if length < 5.0 or ext_cap <= 0:
            continue
        dominant = max(per_layer, key=per_layer.get)
        cap_ratio = est_cap / ext_cap
        res_ratio = est_res / ext_res if ext_res > 0 else float("nan")
        kind = "clock" if name in clock_nets else "signal"
        row = (cap_ratio, res_ratio, length)
        groups[kind].append(row)
        groups[kind + " " + dominant].append(row)
        for key in (kind, kind + " " + dominant):
            totals[key][0] += est_cap
            totals[key][1] += ext_cap
            totals[key][2] += est_res
            totals[key][3] += ext_res
        for layer, value in per_layer.items():
            layer_totals[kind + " " + layer] += value

    print("\nCapacitance ratio estimate/extracted (nets with 5 um or more of routed wire)")
    for key in sorted(groups):
        print("  %-16s %s" % (key, summary(groups[key], 0)))
    print("\nResistance ratio estimate/extracted")
    for key in sorted(groups):
        print("  %-16s %s" % (key, summary(groups[key], 1)))
    print("\nTotals (fF, ohm) estimate, extracted, ratio")
    for key in sorted(totals):
        est_cap, ext_cap, est_res, ext_res = totals[key]
        print("  %-16s cap %10.1f %10.1f %.3f   res %12.0f %12.0f %.3f" % (
            key, est_cap, ext_cap, est_cap / ext_cap, est_res, ext_res, est_res / ext_res if ext_res else 0))
    print("\nRouted length per layer (um)")
    for key in sorted(layer_totals):
        print("  %-16s %12.0f" % (key, layer_totals[key]))


if __name__ == "__main__":
    main()
