#!/usr/bin/env python3
# Pad list with sides

import os
import re
import sys

PADS = 72
SIDES = ("west", "south", "east", "north")
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("power", "core, 1.2 V"),
    "sg13g2_IOPadVss": ("ground", "core, 1.2 V"),
    "sg13g2_IOPadIOVdd": ("power", "I/O, 3.3 V"),
    "sg13g2_IOPadIOVss": ("ground", "I/O, 3.3 V"),
}


def fail(message):
    sys.exit(f"pad_list: FAIL, {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


# Read the die, the pad cells, their bond pads and the ports
def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units:
        fail("no DIEAREA or UNITS in the DEF")
    scale = int(units.group(1))
    components = section(text, "COMPONENTS")
    placed = re.compile(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    cells = {}
    for name, master, x, y, orient in placed.findall(components):
        cells[plain(name)] = (master, int(x), int(y))
    directions = {}
    for name, direction in re.findall(r"- (\S+) \+ NET \S+ .*?\+ DIRECTION (\w+)", section(text, "PINS")):
        directions[plain(name)] = direction.lower()
    bonds = {}
    for net, body in re.findall(r"^\s+- (\S+) (\(.*?)(?:\+ USE|;)", section(text, "SPECIALNETS"), re.M):
        for instance in re.findall(r"\( (IO_BOND_\S+) pad \)", body):
            bonds[plain(instance)] = plain(net)
    return [int(value) for value in die.groups()], scale, cells, directions, bonds


# Place each pad on its side by its bond pad, which sits at the die's edge
def pad_rows(die, scale, cells, directions, bonds):
    x0, y0, x1, y1 = die
    bond_size = 70 * scale
    rows = []
    for name, (master, x, y) in cells.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = f"IO_BOND_{name}"
        if bond not in cells or bond not in bonds:
            fail(f"pad {name} has no bond pad on a supply or signal net")
        _, bx, by = cells[bond]
        cx, cy = bx + bond_size // 2, by + bond_size // 2
        gaps = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
        side = min(gaps, key=gaps.get)
        signal = bonds[bond]
        if master in SUPPLY_CELLS:
            direction, domain = SUPPLY_CELLS[master]
        else:
            if signal not in directions:
                fail(f"pad {name} carries {signal}, which is no port")
            direction, domain = directions[signal], "I/O, 3.3 V"
        rows.append({"side": side, "x": cx / scale, "y": cy / scale, "instance": name,
                     "cell": master, "signal": signal, "direction": direction, "domain": domain})
    if len(rows) != PADS:
        fail(f"{len(rows)} pads found, {PADS} expected")
    return rows


# Number the pads counterclockwise from the north end of the west side
def number(rows):
    along = {
        "west": lambda row: -row["y"],
        "south": lambda row: row["x"],
        "east": lambda row: row["y"],
        "north": lambda row: -row["x"],
    }
    ordered = []
    for side in SIDES:
        pads = sorted((row for row in rows if row["side"] == side), key=along[side])
        for order, row in enumerate(pads, 1):
            row["order"] = order
            ordered.append(row)
    for pad, row in enumerate(ordered, 1):
        row["pad"] = pad
    return ordered


def write_csv(path, rows):
    with open(path, "w") as out:
        out.write("pad,side,order,cell,signal,direction,domain,x_um,y_um,instance\n")
        for row in rows:
            out.write(f"{row['pad']},{row['side']},{row['order']},{row['cell']},{row['signal']},"
                      f"{row['direction']},\"{row['domain']}\",{row['x']:.2f},{row['y']:.2f},{row['instance']}\n")


def write_page(path, rows, die, scale):
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    supplies = sum(1 for row in rows if row["cell"] in SUPPLY_CELLS)
    lines = [
        "Pad list",
        "========",
        "",
        "This page is generated from the final layout's DEF by ``scripts/pad_list.py``,",
        "which ``make pad-page``, ``make handoff-views`` and ``make handoff`` run.",
        "Do not edit it by hand.",
        "",
        f"The die is {width:,.0f} x {height:,.0f} um with {len(rows)} pads, {len(rows) - supplies} for signals",
        f"and {supplies} for supplies. The west side holds {counts['west']}, the south side {counts['south']},",
        f"the east side {counts['east']} and the north side {counts['north']}. Pads are numbered",
        "counterclockwise seen from above, from the northmost pad of the west side,",
        "and the order along a side follows the same direction. The coordinates are",
        "those of each bond pad's centre, from the die's south-west corner.",
        "",
        "Every signal pad runs its pad side on IOVDD and IOVSS at 3.3 V and its core",
        "side on VDD and VSS at 1.2 V, and belongs to the I/O domain with the IOVDD",
        "and IOVSS pads. The VDD and VSS pads feed the core domain.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 8 7 20 16 10 13 10 10",
        "",
    ]
    header = ["pad", "side", "order", "pad cell", "signal", "direction", "supply domain", "x (um)", "y (um)"]
    for index, title in enumerate(header):
        lines.append(f"   {'*' if index == 0 else ' '} - {title}")
    for row in rows:
        values = [str(row["pad"]), row["side"], str(row["order"]), f"``{row['cell']}``",
                  f"``{row['signal']}``", row["direction"], row["domain"],
                  f"{row['x']:.2f}", f"{row['y']:.2f}"]
        for index, value in enumerate(values):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    path = os.environ.get("DEF_FILE")
    if not path or not os.path.isfile(path):
        fail(f"no DEF at {path}")
    print(f"pad_list: reading {path}")
    die, scale, cells, directions, bonds = read_def(path)
    rows = number(pad_rows(die, scale, cells, directions, bonds))
    sides = ", ".join(f"{sum(1 for row in rows if row['side'] == side)} {side}" for side in SIDES)
    print(f"pad_list: {len(rows)} pads, {sides}")
    if os.environ.get("PAD_LIST"):
        write_csv(os.environ["PAD_LIST"], rows)
        print(f"pad_list: list written to {os.environ['PAD_LIST']}")
    if os.environ.get("PAD_PAGE"):
        write_page(os.environ["PAD_PAGE"], rows, die, scale)
        print(f"pad_list: page written to {os.environ['PAD_PAGE']}")


main()
