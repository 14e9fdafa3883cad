#!/usr/bin/env python3
# Bond pad positions against the slot rule

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinout

pinout.PREFIX = "check_pinout"

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("settings")
parser.add_argument("--die", type=float, required=True, help="die side in um")
parser.add_argument("--seal-room", type=float, required=True, help="seal ring room at the die edge, um")
parser.add_argument("--bond-pad", type=float, required=True, help="bond pad side, um")
parser.add_argument("--pad-depth", type=float, required=True, help="pad cell depth, um")
parser.add_argument("--pad-width", type=float, required=True, help="pad cell width along the side, um")
parser.add_argument("--site", type=float, required=True, help="I/O site width, um")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

slots = pinout.read_slots(arguments.settings)
die, dbu, pads, bonds, fillers = pinout.read_ring(arguments.gds)
tolerance = max(0.001, dbu)

# Derive the slot rule
ring = arguments.seal_room + arguments.bond_pad + arguments.pad_depth
pitch = (arguments.die - 2 * ring) / 16
depth = arguments.seal_room + arguments.bond_pad / 2
print(f"check_pinout: die {arguments.die:.3f} um, corner {ring:.3f} um, pitch {pitch:.4f} um, "
      f"bond pad centre {depth:.3f} um from the edge, tolerance {tolerance:.3f} um")

problems = []
if abs(die - arguments.die) > tolerance:
    problems.append(f"die is {die:.3f} um, the rule is for {arguments.die:.3f} um")

# Compare every used slot
rows = []
worst = 0.0
worst_exact = 0.0
matched = set()
for side in pinout.SIDES:
    if len(slots[side]) != 16:
        problems.append(f"pad_slots({side}) lists {len(slots[side])} slots, not 16")
        continue
    for slot, entry in enumerate(slots[side]):
        start = ring + slot * pitch + (pitch - arguments.pad_width) / 2
        along = math.ceil(start / arguments.site - 1e-9) * arguments.site + arguments.pad_width / 2
        exact = ring + (slot + 0.5) * pitch
        across = {"west": depth, "east": arguments.die - depth, "south": depth, "north": arguments.die - depth}[side]
        expected = (across, along) if side in ("west", "east") else (along, across)

        if entry == "-":
            for name, bond in bonds.items():
                position = pinout.along(side, *bond["centre"])
                if bond["side"] == side and ring + slot * pitch <= position < ring + (slot + 1) * pitch:
                    problems.append(f"{side} {slot} is an unused slot but holds the bond pad of {name}")
            continue

        found = [name for name in bonds if name == f"u_pad_{entry}" or name.startswith(f"u_pad_{entry}.")]
        if len(found) != 1:
            problems.append(f"{side} {slot}: expected one bond pad for u_pad_{entry}, found {len(found)}")
            continue
        bond = bonds[found[0]]
        matched.add(found[0])
        x, y = bond["centre"]
        error = max(abs(x - expected[0]), abs(y - expected[1]))
        worst = max(worst, error)
        worst_exact = max(worst_exact, abs(pinout.along(side, x, y) - exact))
        size_error = max(abs(bond["size"][0] - arguments.bond_pad), abs(bond["size"][1] - arguments.bond_pad))
        rows.append(f"{side:5} {slot:2} u_pad_{entry:14} expected ({expected[0]:9.3f}, {expected[1]:9.3f}) "
                    f"found ({x:9.3f}, {y:9.3f}) error {error:.3f}")
        if error > tolerance:
            problems.append(f"{side} {slot} u_pad_{entry}: bond pad centre ({x:.3f}, {y:.3f}), "
                            f"the rule gives ({expected[0]:.3f}, {expected[1]:.3f}), off by {error:.3f} um")
        if size_error > tolerance:
            problems.append(f"{side} {slot} u_pad_{entry}: bond pad is {bond['size'][0]:.3f} x {bond['size'][1]:.3f} um")

for name in sorted(set(bonds) - matched):
    problems.append(f"bond pad of {name} has no slot in pad_slots")

with open(arguments.report, "w") as report:
    report.write("\n".join(rows) + "\n")
print(f"check_pinout: {len(rows)} bond pads compared, largest error {worst:.3f} um, "
      f"largest offset from the unrounded slot centre {worst_exact:.3f} um (I/O site grid)")
for problem in problems:
    print(f"  {problem}")

if not rows:
    print("check_pinout: FAIL no bond pad compared")
    sys.exit(1)
if problems:
    print(f"check_pinout: FAIL {len(problems)} differences above {tolerance:.3f} um or unmatched slots")
    sys.exit(1)
print(f"check_pinout: PASS {len(rows)} bond pads within {tolerance:.3f} um of their slots")
