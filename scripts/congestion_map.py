#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

# Routing grid
# Capacity is the usable share of each open layer's tracks. Blockages and the
# macros' own obstructions are not taken off, so the map shows demand against
# the open-layer capacity, and a gcell over a macro reads lower than the router
# sees it.
GCELL_UM = 7.2
LAYERS = {
    "Metal2": ("vertical", 0.48, 0.5),
    "Metal3": ("horizontal", 0.42, 0.5),
    "Metal4": ("vertical", 0.48, 0.85),
    "Metal5": ("horizontal", 0.42, 0.85),
}
PIN_LAYERS = {"Metal1"}
MACRO_NAMES = ("u_macro", "u_coder_lane")

# Picture
PICTURE_PIXELS = 900
LEGEND_PIXELS = 44
COLOUR_STOPS = (
    (0.0, (0, 0, 110)),
    (0.35, (0, 170, 60)),
    (0.7, (250, 230, 0)),
    (1.0, (230, 0, 0)),
)
WHITE = (255, 255, 255)
MAGENTA = (255, 0, 255)
GREY = (150, 150, 150)
DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"),
    "+": ("000", "010", "111", "010", "000"),
}


def fail(message):
    print(f"congestion_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    return path.read_text()


# Die, units and macros of a DEF
def read_def(path):
    text = read_text(path, "DEF")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement")
    units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA statement")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    if len(points) < 2:
        fail(f"{path}: cannot read DIEAREA '{match.group(1).strip()}'")
    xs = [int(x) for x, y in points]
    ys = [int(y) for x, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no complete COMPONENTS section")

    # Collect fixed macros
    macros = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if not any(part in name for part in MACRO_NAMES):
            continue
        if "FIXED" not in words:
            continue
        place = words.index("FIXED")
        try:
            x, y = int(words[place + 2]), int(words[place + 3])
            orient = words[place + 5]
        except (IndexError, ValueError):
            fail(f"{path}: cannot read the placement of {name}")
        macros.append((name, master, x, y, orient))
    return units, die, macros


# Macro sizes of LEF files, in um
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read SIZE of {macro}")
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    return sizes


def macro_boxes(macros, sizes, units):
    boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, (x, y, x + width, y + height)))
    return boxes


def tracks_in(low, high, pitch):
    return -(-high // pitch) - -(-low // pitch)


# Edge usage from route guides
class Grid:
    def __init__(self, die, units):
        self.units = units
        self.die = die
        self.gcell = round(GCELL_UM * units)
        self.columns = -(-(die[2] - die[0]) // self.gcell)
        self.rows = -(-(die[3] - die[1]) // self.gcell)

        # Count usable tracks per column and row
        # Each layer's share is rounded down to whole tracks, as the router's
        # congestion report counts them (19 vertical, 22 or 24 horizontal).
        self.vertical_capacity = [
            self.capacity("vertical", *self.span(column, die[0], die[2])) for column in range(self.columns)]
        self.horizontal_capacity = [
            self.capacity("horizontal", *self.span(row, die[1], die[3])) for row in range(self.rows)]

        # Steps along columns and rows, summed into edge usage later
        self.vertical_steps = [[0] * (self.rows + 1) for _ in range(self.columns)]
        self.horizontal_steps = [[0] * (self.columns + 1) for _ in range(self.rows)]
        self.wires = 0
        self.short = 0

    def span(self, index, origin, limit):
        low = origin + index * self.gcell
        return low, min(low + self.gcell, limit)

    def capacity(self, wanted, low, high):
        return sum(math.floor(share * tracks_in(low, high, round(pitch * self.units)) + 1e-9)
                   for direction, pitch, share in LAYERS.values() if direction == wanted)

    def full_capacities(self, capacities, origin, limit):
        return [capacity for index, capacity in enumerate(capacities)
                if self.span(index, origin, limit)[1] - self.span(index, origin, limit)[0] == self.gcell]

    def add(self, box, layer):
        x1, y1, x2, y2 = box
        column_first = (x1 - self.die[0]) // self.gcell
        column_last = (x2 - self.die[0] - 1) // self.gcell
        row_first = (y1 - self.die[1]) // self.gcell
        row_last = (y2 - self.die[1] - 1) // self.gcell
        direction = LAYERS[layer][0]

        # Mark a wire's edge crossings
        if direction == "vertical" and row_last > row_first:
            for column in range(column_first, column_last + 1):
                self.vertical_steps[column][row_first] += 1
                self.vertical_steps[column][row_last] -= 1
            self.wires += 1
        elif direction == "horizontal" and column_last > column_first:
            for row in range(row_first, row_last + 1):
                self.horizontal_steps[row][column_first] += 1
                self.horizontal_steps[row][column_last] -= 1
            self.wires += 1
        else:
            self.short += 1

    # Ratio per gcell, the busier of its two edges in each direction
    def ratios(self):
        vertical_edges = [running_sum(steps)[:self.rows - 1] for steps in self.vertical_steps]
        horizontal_edges = [running_sum(steps)[:self.columns - 1] for steps in self.horizontal_steps]
        ratio = [[0.0] * self.columns for _ in range(self.rows)]
        direction = [["vertical"] * self.columns for _ in range(self.rows)]
        for row in range(self.rows):
            for column in range(self.columns):
                edges = vertical_edges[column]
                vertical = max(edges[row] if row < self.rows - 1 else 0,
                               edges[row - 1] if row > 0 else 0)
                edges = horizontal_edges[row]
                horizontal = max(edges[column] if column < self.columns - 1 else 0,
                                 edges[column - 1] if column > 0 else 0)
                vertical = share(vertical, self.vertical_capacity[column])
                horizontal = share(horizontal, self.horizontal_capacity[row])
                ratio[row][column] = max(vertical, horizontal)
                if horizontal > vertical:
                    direction[row][column] = "horizontal"
        return ratio, direction


def share(usage, capacity):
    if capacity:
        return usage / capacity
    return math.inf if usage else 0.0


def running_sum(steps):
    total = 0
    sums = []
    for step in steps:
        total += step
        sums.append(total)
    return sums


# Route guide reader
def read_guide(path, grid):
    if not path.is_file():
        fail(f"route guide {path} does not exist")
    die = grid.die
    nets = 0
    state = "name"
    net = None
    with path.open() as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    fail(f"{where}: expected a net name, found '{line.strip()}'")
                net = words[0]
                state = "open"
            elif state == "open":
                if words != ["("]:
                    fail(f"{where}: expected '(' after net {net}, found '{line.strip()}'")
                state = "boxes"
            elif words == [")"]:
                nets += 1
                state = "name"
                if nets % 10000 == 0:
                    print(f"congestion_map: {nets} nets read", flush=True)
            else:
                if len(words) != 5:
                    fail(f"{where}: cannot parse guide line '{line.strip()}' of net {net}")
                try:
                    box = tuple(int(word) for word in words[:4])
                except ValueError:
                    fail(f"{where}: cannot parse guide line '{line.strip()}' of net {net}")
                layer = words[4]
                if box[0] >= box[2] or box[1] >= box[3]:
                    fail(f"{where}: empty rectangle '{line.strip()}' of net {net}")
                if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                    fail(f"{where}: rectangle '{line.strip()}' of net {net} lies outside the die")
                if layer in PIN_LAYERS:
                    grid.short += 1
                elif layer in LAYERS:
                    grid.add(box, layer)
                else:
                    fail(f"{where}: layer {layer} of net {net} is not a routing layer of the map")
    if state != "name":
        fail(f"{path}: ends inside net {net}")
    if nets == 0:
        fail(f"{path}: holds no nets")
    return nets


def colour(value):
    if value >= COLOUR_STOPS[-1][0]:
        return COLOUR_STOPS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if value <= high:
            fraction = (max(value, low) - low) / (high - low)
            return tuple(round(a + (b - a) * fraction) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


# Picture drawing
class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(width * height * 3)

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def fill(self, x1, y1, x2, y2, rgb):
        for y in range(max(y1, 0), min(y2, self.height)):
            for x in range(max(x1, 0), min(x2, self.width)):
                self.put(x, y, rgb)

    def outline(self, x1, y1, x2, y2, rgb, thickness):
        self.fill(x1, y1, x2, y1 + thickness, rgb)
        self.fill(x1, y2 - thickness, x2, y2, rgb)
        self.fill(x1, y1, x1 + thickness, y2, rgb)
        self.fill(x2 - thickness, y1, x2, y2, rgb)

    def ring(self, centre_x, centre_y, radius, rgb, thickness):
        reach = radius + thickness
        for y in range(centre_y - reach, centre_y + reach + 1):
            for x in range(centre_x - reach, centre_x + reach + 1):
                distance = math.hypot(x - centre_x, y - centre_y)
                if radius - thickness / 2 <= distance <= radius + thickness / 2:
                    self.put(x, y, rgb)

    def text(self, x, y, string, rgb, scale):
        for character in string:
            for row, bits in enumerate(DIGITS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 4 * scale

    def write_png(self, path):
        rows = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            rows.append(0)
            rows += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))
        try:
            path.write_bytes(data)
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")


def draw(grid, ratio, boxes, spots, output):
    die = grid.die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = PICTURE_PIXELS / max(die_width, die_height)
    width = max(1, round(die_width * scale))
    height = max(1, round(die_height * scale))
    picture = Picture(width, height + LEGEND_PIXELS)

    # Paint gcells, north up
    colours = [[bytes(colour(value)) for value in row] for row in ratio]
    column_of = [min(int((x + 0.5) / scale) // grid.gcell, grid.columns - 1) for x in range(width)]
    stride = width * 3
    for y in range(height):
        row = min(int((height - y - 0.5) / scale) // grid.gcell, grid.rows - 1)
        line = b"".join(colours[row][column] for column in column_of)
        picture.pixels[y * stride:(y + 1) * stride] = line

    def pixel(x, y):
        return round((x - die[0]) * scale), height - round((y - die[1]) * scale)

    # Outline macros
    for _, (x1, y1, x2, y2) in boxes:
        left, top = pixel(x1, y2)
        right, bottom = pixel(x2, y1)
        picture.outline(left, top, right, bottom, WHITE, 2)

    # Circle overflow spots
    for x_um, y_um in spots:
        centre_x, centre_y = pixel(x_um * grid.units, y_um * grid.units)
        picture.ring(centre_x, centre_y, 14, MAGENTA, 3)

    # Draw legend
    bar_left = 40
    bar_right = width - 40
    bar_top = height + 8
    bar_bottom = bar_top + 14
    top_value = 1.2
    for x in range(bar_left, bar_right):
        value = (x - bar_left) / (bar_right - bar_left) * top_value
        picture.fill(x, bar_top, x + 1, bar_bottom, colour(value))
    for value, label in ((0.0, "0"), (0.5, "0.5"), (0.9, "0.9"), (1.0, "1.0+")):
        x = bar_left + round(value / top_value * (bar_right - bar_left))
        picture.fill(x, bar_top - 3, x + 1, bar_bottom + 3, WHITE)
        picture.text(x - 2 * len(label) * 2 + 1, bar_bottom + 5, label, WHITE, 2)
    picture.outline(0, 0, width, height, GREY, 1)
    picture.write_png(output)
    return width, height


def main():
    parser = argparse.ArgumentParser(
        description="Draw the routing congestion of a global route as a PNG picture.")
    parser.add_argument("guide", type=Path, help="route guide of the global route")
    parser.add_argument("def_file", type=Path, metavar="def", help="DEF with the die and the placed macros")
    parser.add_argument("output", type=Path, help="PNG picture to write")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF with macro sizes, repeatable")
    parser.add_argument("--spot", type=float, nargs=2, action="append", default=[],
                        metavar=("X", "Y"), help="overflow spot in um to circle, repeatable")
    arguments = parser.parse_args()

    # Read die and macros
    print(f"congestion_map: reading {arguments.def_file}", flush=True)
    units, die, macros = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    boxes = macro_boxes(macros, sizes, units)
    for x_um, y_um in arguments.spot:
        x, y = x_um * units, y_um * units
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            fail(f"spot ({x_um}, {y_um}) um lies outside the die")
    grid = Grid(die, units)
    print(f"congestion_map: die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, "
          f"{len(boxes)} macros, {grid.columns} x {grid.rows} gcells of {GCELL_UM} um", flush=True)

    # Read guides
    print(f"congestion_map: reading {arguments.guide}", flush=True)
    nets = read_guide(arguments.guide, grid)
    print(f"congestion_map: {nets} nets, {grid.wires} wire rectangles, "
          f"{grid.short} pin access and via rectangles", flush=True)

    # Rate gcells
    ratio, direction = grid.ratios()
    peak = max(((value, row, column) for row, values in enumerate(ratio) for column, value in enumerate(values)),
               key=lambda entry: entry[0])
    over_high = sum(value > 0.9 for values in ratio for value in values)
    over_full = sum(value > 1.0 for values in ratio for value in values)

    # Write picture
    width, height = draw(grid, ratio, boxes, arguments.spot, arguments.output)
    print(f"congestion_map: wrote {arguments.output} ({width} x {height + LEGEND_PIXELS} pixels)", flush=True)

    # Print summary
    value, row, column = peak
    x = (die[0] + column * grid.gcell) / units
    y = (die[1] + row * grid.gcell) / units
    print("Congestion summary")
    print("  The map shows demand against the open-layer capacity. Blockages and the macros'")
    print("  own obstructions are not taken off.")
    print(f"  gcells               {grid.columns} x {grid.rows} = {grid.columns * grid.rows}")
    vertical = grid.full_capacities(grid.vertical_capacity, die[0], die[2])
    horizontal = grid.full_capacities(grid.horizontal_capacity, die[1], die[3])
    print(f"  tracks per gcell     vertical {min(vertical)} to {max(vertical)}, "
          f"horizontal {min(horizontal)} to {max(horizontal)}")
    print(f"  peak ratio           {value:.3f} {direction[row][column]}, gcell ({column}, {row}) "
          f"at {x:.1f} {y:.1f} to {x + GCELL_UM:.1f} {y + GCELL_UM:.1f} um")
    print(f"  gcells over 0.9      {over_high}")
    print(f"  gcells over 1.0      {over_full}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
