#!/usr/bin/env python3
# Pinout table from the final layout

import argparse
import math
import re
import sys
import textwrap

SIDES = ("west", "east", "south", "north")
SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD (core)",
    "sg13g2_IOPadVss": "VSS (core)",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}


PREFIX = "pinout"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def read_slots(settings):
    slots = {}
    text = open(settings).read()
    for side in SIDES:
        match = re.search(r"set pad_slots\(" + side + r"\)\s*\{([^}]*)\}", text)
        if not match:
            fail(f"no pad_slots({side}) in {settings}")
        slots[side] = match.group(1).split()
    return slots


def side_of(x, y, die):
    # Take the nearest die edge
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def along(side, x, y):
    return y if side in ("west", "east") else x


def read_ring(gds):
    """Pad cells, bond pads and fillers on the top cell, in um."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die_box = top.dbbox()
    if abs(die_box.left) > 1e-6 or abs(die_box.bottom) > 1e-6 or abs(die_box.width() - die_box.height()) > 1e-6:
        fail(f"top cell {top.name} spans {die_box}, not a square die from the origin")
    die = die_box.width()

    pads = {}
    bonds = {}
    fillers = []
    for inst in top.each_inst():
        master = inst.cell.name
        if not (master.startswith("sg13g2_IOPad") or master.startswith("bondpad") or master.startswith("sg13g2_Filler")):
            continue
        box = inst.dbbox()
        centre = box.center()
        side = side_of(centre.x, centre.y, die)

        # The kit's pad views overhang their 80 um outline by 0.62 um along the row
        if side in ("west", "east"):
            low, high = box.bottom, box.top
            depth = box.left if side == "west" else die - box.right
            inner = box.right if side == "west" else die - box.left
        else:
            low, high = box.left, box.right
            depth = box.bottom if side == "south" else die - box.top
            inner = box.top if side == "south" else die - box.bottom
        record = {"master": master, "side": side, "centre": (centre.x, centre.y), "span": (low, high),
                  "depth": depth, "inner": inner}

        if master.startswith("sg13g2_Filler"):
            fillers.append(record)
            continue
        names = [value for key, value in (layout.properties(inst.prop_id) or []) if key == 1]
        if len(names) != 1:
            fail(f"{master} at {centre} carries no instance name")
        name = names[0]
        if master.startswith("bondpad"):
            record["size"] = (box.width(), box.height())
            bonds[re.sub(r"^IO_BOND_", "", name)] = record
        else:
            pads[name] = record

    print(f"{PREFIX}: read {gds}: die {die:.3f} um, {len(pads)} pad cells, {len(bonds)} bond pads, "
          f"{len(fillers)} fillers")
    return die, layout.dbu, pads, bonds, fillers


def read_ports(def_file):
    """Port name, direction and use by pad instance, from the DEF pins and nets."""
    ports = {}
    owners = {}
    section = None
    statement = None
    with open(def_file) as handle:
        for line in handle:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0]
            if section is None:
                if word in ("PINS", "NETS", "SPECIALNETS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue

            # Keep a net only up to its first option, which ends the connections
            if stripped.startswith("- "):
                statement = stripped
            elif statement is None:
                continue
            elif section != "PINS" and stripped.startswith("+"):
                statement += " +"
            else:
                statement += " " + stripped

            if section == "PINS":
                if not statement.endswith(";"):
                    continue
                match = re.match(r"- (\S+) \+ NET (\S+) .*\+ DIRECTION (\S+) .*\+ USE (\S+)", statement)
                if not match:
                    fail(f"unparsed DEF pin: {statement[:80]}")
                ports[match.group(1)] = {"net": match.group(2), "direction": match.group(3).lower(),
                                         "use": match.group(4).lower()}
            else:
                if " +" not in statement and not statement.endswith(";"):
                    continue
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" +")[0])
                port = [pin for component, pin in pairs if component == "PIN"]
                for component, pin in pairs:
                    if port and component.startswith("u_pad_") and pin == "pad":
                        owners[component] = port[0]
            statement = None

    if not ports:
        fail(f"no pins in {def_file}")
    print(f"{PREFIX}: read {def_file}: {len(ports)} ports, {len(owners)} joined to a pad cell")
    return ports, owners


def slot_of(side, record, ring, pitch):
    low, high = record["span"]
    return math.floor(((low + high) / 2 - ring) / pitch)


def build_table(gds, def_file, settings):
    slots = read_slots(settings)
    die, dbu, pads, bonds, fillers = read_ring(gds)
    ports, owners = read_ports(def_file)

    # Measure the ring from the pad cells' inner edge
    inners = {round(record["inner"], 3) for record in pads.values()}
    if len(inners) != 1:
        fail(f"pad cells end at {sorted(inners)} um from the die edge, not at one depth")
    ring = inners.pop()
    pitch = (die - 2 * ring) / 16

    rows = []
    placed = {}
    for name, record in pads.items():
        slot = slot_of(record["side"], record, ring, pitch)
        key = (record["side"], slot)
        if key in placed:
            fail(f"{name} and {placed[key]} share slot {record['side']} {slot}")
        placed[key] = name

    for side in SIDES:
        names = slots[side]
        if len(names) != 16:
            fail(f"pad_slots({side}) lists {len(names)} slots, not 16")
        for slot, entry in enumerate(names):
            key = (side, slot)
            if entry == "-":
                if key in placed:
                    fail(f"slot {side} {slot} is listed empty but holds {placed[key]}")
                low = ring + slot * pitch
                masters = sorted({filler["master"] for filler in fillers
                                  if filler["side"] == side and filler["span"][1] > low + 0.5
                                  and filler["span"][0] < low + pitch - 0.5}, key=lambda m: int(m[13:]), reverse=True)
                if not masters:
                    fail(f"slot {side} {slot} holds neither a pad nor a filler")
                rows.append({"side": side, "slot": slot, "cell": "I/O filler", "fillers": masters,
                             "signal": "no connection",
                             "direction": "-", "drive": "-", "instance": "-", "bond": None})
                continue

            found = placed.get(key)
            if found is None or not re.fullmatch(r"u_pad_" + re.escape(entry) + r"([./].*)?", found):
                fail(f"slot {side} {slot} should hold u_pad_{entry}, the layout has {found}")
            record = pads[found]
            bond = bonds.get(found)
            if bond is None:
                fail(f"{found} has no bond pad")
            master = record["master"]

            if master in SUPPLIES:
                signal, direction, drive = SUPPLIES[master], "supply", "-"
            else:
                port = owners.get(found)
                if port is None or port not in ports:
                    fail(f"{found} drives no port in {def_file}")
                signal = port
                direction = ports[port]["direction"]
                expected = "input" if master == "sg13g2_IOPadIn" else "output"
                if direction != expected:
                    fail(f"port {port} is {direction}, but {found} is an {master}")
                strength = re.search(r"(\d+)mA$", master)
                drive = f"{strength.group(1)} mA" if strength else "-"
            rows.append({"side": side, "slot": slot, "cell": master, "signal": signal, "direction": direction,
                         "drive": drive, "instance": found.split(".")[0], "bond": bond["centre"],
                         "bond_depth": bond["depth"], "bond_size": bond["size"]})

    if len(placed) != sum(1 for side in SIDES for entry in slots[side] if entry != "-"):
        fail(f"the layout holds {len(placed)} pad cells, pad_slots lists fewer")
    print(f"{PREFIX}: ring depth {ring:.3f} um, slot pitch {pitch:.4f} um, "
          f"{sum(1 for row in rows if row['bond'])} pads in 64 slots")
    return die, dbu, ring, pitch, rows


def simple_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(die, ring, pitch, rows, run):
    signal_rows = [row for row in rows if row["direction"] in ("input", "output")]
    empty = [row for row in rows if row["bond"] is None]
    inputs = sum(1 for row in signal_rows if row["direction"] == "input")
    outputs = len(signal_rows) - inputs
    drives = sorted({row["drive"] for row in signal_rows if row["drive"] != "-"})
    fill = lambda text: textwrap.fill(" ".join(text.split()), 80)

    # Pin table
    table = []
    for row in rows:
        signal = row["signal"] if row["direction"] == "supply" or row["bond"] is None else f"``{row['signal']}``"
        centre = "-" if row["bond"] is None else f"{row['bond'][0]:.3f}, {row['bond'][1]:.3f}"
        table.append([row["side"], row["slot"], row["cell"], signal, row["direction"], row["drive"], centre,
                      row["instance"]])

    # Count pads by side
    by_side = []
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        count = lambda name: sum(1 for row in side_rows if row["signal"] == name)
        by_side.append([side, sum(1 for row in side_rows if row["direction"] in ("input", "output")),
                        f"{count('VDD (core)')} VDD, {count('VSS (core)')} VSS",
                        f"{count('IOVDD')} IOVDD, {count('IOVSS')} IOVSS",
                        sum(1 for row in side_rows if row["bond"] is None)])

    # Summarize the ring
    bond_depth = {round(row["bond_depth"] + row["bond_size"][0] / 2, 3) for row in rows if row["bond"]}
    bond_size = {row["bond_size"] for row in rows if row["bond"]}
    bond_text = f"{bond_depth.pop():g} um" if len(bond_depth) == 1 else "varies"
    size_text = f"{bond_size.pop()[0]:g} um" if len(bond_size) == 1 else "kit"
    summary = [
        ["die", f"{die:.3f} x {die:.3f} um"],
        ["slot pitch", f"{pitch:.4f} um"],
        ["pad cell inner edge from die edge", f"{ring:.3f} um"],
        ["bond pad centre from die edge", bond_text],
        ["signal pads", f"{len(signal_rows)} ({inputs} inputs, {outputs} outputs)"],
        ["supply pads", str(sum(1 for row in rows if row["direction"] == "supply"))],
        ["unconnected slots", f"{len(empty)} (I/O filler)"],
    ]

    opening = fill(f"""Sheetra-SBP sits in a ring of 64 pad slots, 16 on each side, inherited from the
        previous tracker's 64-pin package. Every used slot holds an 80 um IHP pad cell with a {size_text}
        bond pad outside it, and the slots of a side share one pitch, so the bond pads land where the
        package expects them. The {len(empty)} unused slots hold I/O filler cells only, with no bond pad
        and no connection. The figures below were read from the final GDS of the run "{run}".""")

    empty_names = "; ".join(f"{side} {', '.join(str(row['slot']) for row in empty if row['side'] == side)}"
                            for side in SIDES if any(row["side"] == side for row in empty))
    filler_masters = sorted({master for row in empty for master in row["fillers"]}, key=lambda m: int(m[13:]))
    unconnected = fill(f"""The unconnected slots are {empty_names}. They hold I/O filler cells
        ({", ".join(f"``{master}``" for master in filler_masters)}), which carry the core and I/O supply
        rails of the ring past the slot.""")

    output_cell = f"sg13g2_IOPadOut{drives[0].split()[0]}mA" if len(drives) == 1 else "sg13g2_IOPadOut*"
    output_note = fill(f"""Note that every output is an ``{output_cell}``, whose Liberty accepts at
        most 2.1 pF at the slow corner, and that the constraints load each output with 2.0 pF.""")

    header = ["side", "slot", "pad cell", "signal or supply", "direction", "drive", "bond pad centre", "instance"]
    return f""".. Generated by scripts/pinout.py (make pinout) from the final GDS and DEF. Do not edit.

Sheetra-SBP pinout
==================

{opening}

{simple_table(["item", "value"], summary)}

Slot positions
--------------

You count the slots of the west and east sides from south to north, and those of
the south and north sides from west to east, starting at 0. From each die edge
inwards there are 70 um of room for the seal ring, the 70 um bond pad and the
180 um pad cell, and the corner cells take the first 320 um of every side. The
16 slots share what is left of the side, so on a die of side ``D`` the slot pitch
is ``p = (D - 640) / 16``. The pad cell of slot ``k`` starts
``320 + k p + (p - 80) / 2`` um from the south or west die edge, rounded up to
the whole micron because the kit's I/O site is 1 um wide, and its bond pad is
centred on it. A bond pad therefore sits up to 1 um north or east of the exact
slot centre ``320 + (k + 0.5) p``. You regenerate this table from the final
layout with ``make pinout`` whenever the pad ring changes, and
``make check_pinout`` holds every bond pad of the final GDS to this rule within
0.001 um.

Signals face the units that use them. The front-end pads on the west side and the
SPI and status pads on the east side stand level with the channels between the
SRAM strips, through which their nets reach the centre column. The east signals
stay below the 300 x 300 um keep-out in the northeast core corner. The clock,
reset and test pads sit in the middle of the south side, east of the results
SRAM, so that the clock enters the centre column directly. The scan pads on the
north side stand in two groups, each chain's input beside its output, because
every chain starts and ends at the north edge. The six core VDD and six core VSS
pads stand near the quarter points of the west and east sides and off centre on
the south and north sides, so that the core ring is fed from all four sides. Each
side has its own I/O supply pair next to its signals.

Pin table
---------

The bond pad centre is given in um from the die's south-west corner. The drive
is the output pad's strength as the kit names it.

{simple_table(header, table)}

{unconnected}

Supplies by side
----------------

{simple_table(["side", "signal pads", "core supply", "I/O supply", "filler slots"], by_side)}

The core ring on TopMetal1 and TopMetal2 is joined only to the twelve core supply
pads, whose supply pins have a TopMetal2 landing. The signal pads carry the core
and I/O supplies along the ring by abutment and feed nothing into the core grid.
{output_note}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run that wrote the GDS, as the document names it")
    arguments = parser.parse_args()

    die, dbu, ring, pitch, rows = build_table(arguments.gds, arguments.def_file, arguments.settings)
    with open(arguments.output, "w") as output:
        output.write(render(die, ring, pitch, rows, arguments.run))
    print(f"pinout: PASS wrote {arguments.output}")


if __name__ == "__main__":
    main()
