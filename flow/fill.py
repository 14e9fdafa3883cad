# Metal and active fill

import re
import time

import pya

# Fill patterns in um
# Metal squares stay under the 5 um fill width (MnFil.a2) and at 51% in open
# area, so a layer that is mostly fill still lands below the 60% global limit.
# Metal1 gets bars that fit between the follow-pin rails of a row, because
# the rows cover most of the core and hold little Metal1 over fill cells.
# Metal2 carries little routing outside the SRAM channels, so its squares are
# larger (60% in open area). The gaps between routed wires that take no
# square get a second pass of 1.0 um squares, the smallest fill width that
# the extra rules allow (MnFil.a1).
# Metal2 and Metal3 carry most of the routing in the logic area, where the
# 800 um windows fell to 19% against their 25% minimum. Their squares come
# right up to the 0.42 um filler spacing (MnFil.c), and their gaps get a
# third pass on a grid shifted by half a pitch across the routing direction.
# Activ and GatPoly fill is a dummy transistor: a 3.4 um Activ square crossed
# by a 5.0 x 1.4 um GatPoly bar that overhangs it by 0.8 um on both ends.
metal_square = 3.0
metal_gap = 1.2
metal_keepaway = 0.5
dense_keepaway = 0.0
small_square = 1.0
small_gap = 0.42
small_keepaway = 0.21
rail_bar = (4.0, 1.6)
rail_gap = 0.6
rail_keepaway = 0.15
metal2_square = 3.4
metal2_gap = 1.0
top_square = 8.0
top_gap = 3.0
top_keepaway = 3.5
tile_pitch = (5.8, 5.0)
activ_box = (1.2, 0.8, 4.6, 4.2)
poly_box = (0.4, 1.8, 5.4, 3.2)
device_keepaway = 1.5

metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
top_metals = [("TopMetal1", 126), ("TopMetal2", 134)]

started = time.time()
print(f"fill: reading {input_file}")
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


def make_cell(name, pitch_x, pitch_y, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), (x1, y1, x2, y2) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
    return cell, pya.Box(0, 0, um(pitch_x), um(pitch_y))


def fill(name, free, cell, footprint, origin=None):
    # Place the pattern per polygon, so that each open area gets the origin
    # that fits the most squares, unless an origin is given. Return what is
    # left unfilled.
    remaining = pya.Region()
    top.fill_region(free, cell.cell_index(), footprint, origin, remaining, pya.Vector(), None)
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"fill: {name} {count} fill cells after {time.time() - started:.0f} s")
    return remaining


# Find the fill frame
# Fill goes inside the seal ring, or inside the die when there is none.
seal = layer_region(39, 0)
if seal.is_empty():
    frame = pya.Region(top.bbox())
else:
    frame = seal.holes()
print(f"fill: frame {frame.bbox()}")

# Collect keep-outs
# Routing blockages in the DEF (the keep-out for the process monitor) get no
# fill on any layer below TopMetal1.
keepouts = pya.Region()
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
if blockages:
    for entry in blockages.group(0).split(";"):
        if "LAYER" not in entry:
            continue
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x1, y1, x2, y2 = (int(value) / units for value in rect)
            keepouts.insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
keepouts.merge()
print(f"fill: {keepouts.count()} routing keep-out areas")

# Collect placed cells
# Every cell outline keeps Activ and GatPoly fill out, because the rows
# already carry their own devices and wells. The SRAMs also keep Metal1 to
# Metal4 fill out, since their own layout obstructs those layers. The pad
# cells take metal fill in their open areas, which the die needs to reach
# the Metal2 minimum.
outlines = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13_"):
        blocks.insert(instance.bbox())
outlines.merge()
blocks.merge()
transistors = layer_region(26, 0)

# Fill Activ and GatPoly
# The frame is pulled in from the seal ring too, whose own Activ and pSD the
# GatPoly fill must clear by 1.1 um (GFil.d).
free = frame.sized(-um(device_keepaway)) - keepouts - outlines.sized(um(device_keepaway))
free -= transistors.sized(um(1.1))
free -= layer_region(1, 23) + layer_region(5, 23)
cell, footprint = make_cell("FILL_ACTIV_POLY", *tile_pitch, [((1, 22), activ_box), ((5, 22), poly_box)])
fill("Activ and GatPoly", free, cell, footprint)

# Fill Metal1 to Metal5
# Metal fill is stepped from the die origin, because an origin chosen per open
# area lands off the 5 nm manufacturing grid. Every pitch and offset below is a
# multiple of 5 nm, so every fill shape stays on it.
grid_origin = pya.Point(0, 0)
dense_layers = {10: pya.Point(um(0.71), 0), 30: pya.Point(0, um(0.71))}
for name, number in metals:
    if number == 8:
        width, height, gap, keepaway = *rail_bar, rail_gap, rail_keepaway
    elif number == 10:
        width, height, gap, keepaway = metal2_square, metal2_square, metal2_gap, dense_keepaway
    elif number in dense_layers:
        width, height, gap, keepaway = metal_square, metal_square, metal_gap, dense_keepaway
    else:
        width, height, gap, keepaway = metal_square, metal_square, metal_gap, metal_keepaway
    drawn = layer_region(number, 0) + layer_region(number, 2)
    free = frame - keepouts - drawn.sized(um(keepaway)) - transistors.sized(um(1.0))
    free -= layer_region(number, 23) + layer_region(number, 24) + layer_region(160, 0)
    if number != 67:
        free -= blocks
    cell, footprint = make_cell(f"FILL_{name.upper()}", width + gap, height + gap,
                                [((number, 22), (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height))])
    remaining = fill(name, free, cell, footprint, grid_origin)

    # Fill the gaps with small squares
    offset = small_gap / 2
    cell, footprint = make_cell(f"FILL_{name.upper()}_SMALL", small_square + small_gap, small_square + small_gap,
                                [((number, 22), (offset, offset, offset + small_square, offset + small_square))])
    if number == 8 or number in dense_layers:
        remaining -= drawn.sized(um(small_keepaway))
    remaining = fill(f"{name} gaps", remaining, cell, footprint, grid_origin)
    if number in dense_layers:
        fill(f"{name} shifted gaps", remaining, cell, footprint, dense_layers[number])

# Fill TopMetal1 and TopMetal2
offset = top_gap / 2
for name, number in top_metals:
    drawn = layer_region(number, 0) + layer_region(number, 2)
    free = frame - drawn.sized(um(top_keepaway)) - transistors.sized(um(4.9)) - layer_region(number, 23)
    pitch = top_square + top_gap
    cell, footprint = make_cell(f"FILL_{name.upper()}", pitch, pitch,
                                [((number, 22), (offset, offset, offset + top_square, offset + top_square))])
    fill(name, free, cell, footprint, grid_origin)

# Report densities
# The limits are the kit's global rules (AFil.g, GFil.g, Mn.j and Mn.k, TMn.c
# and TMn.d) over the whole die, and for Metal1 to Metal5 the 25% minimum in
# every 800 um window stepped by 400 um from the die corner (MnFil.h).
# Sign-off judges them with the deck.
box = top.bbox()
area = box.area()
limits = [("Activ", 1, 0.35, 0.55), ("GatPoly", 5, 0.15, 1.0)]
limits += [(name, number, 0.35, 0.60) for name, number in metals]
limits += [(name, number, 0.25, 0.70) for name, number in top_metals]
window = um(800.0)
step = um(400.0)
with open(report_file, "w") as report:
    for name, number, low, high in limits:
        covered = (layer_region(number, 0) + layer_region(number, 22)).merged()
        density = covered.area() / area
        verdict = "ok" if low <= density <= high else "outside"
        print(f"fill: density {name:9s} {100 * density:5.1f}% (limits {100 * low:.0f} to {100 * high:.0f}%) {verdict}")
        report.write(f"density_{name.lower()}_pct {100 * density:.1f}\n")
        if (name, number) not in metals:
            continue
        lowest = None
        for x in range(box.left, box.right - window + 1, step):
            for y in range(box.bottom, box.top - window + 1, step):
                frame_box = pya.Box(x, y, x + window, y + window)
                share = (covered & pya.Region(frame_box)).area() / frame_box.area()
                if lowest is None or share < lowest[0]:
                    lowest = (share, x * dbu, y * dbu)
        verdict = "ok" if lowest[0] >= 0.25 else "below"
        print(f"fill: window  {name:9s} {100 * lowest[0]:5.1f}% lowest, at ({lowest[1]:.0f}, {lowest[2]:.0f}) um "
              f"(limit 25%) {verdict}")
        report.write(f"window_min_{name.lower()}_pct {100 * lowest[0]:.1f}\n")

layout.write(output_file)
print(f"fill: wrote {output_file} after {time.time() - started:.0f} s")
