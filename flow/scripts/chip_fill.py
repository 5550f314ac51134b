# Chip fill

import re
import sys
import time

import klayout.db as db

# Layers and datatypes
ACTIV = 1
GATPOLY = 5
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING = 0
PIN = 2
FILL = 22
NOFILL = 23
SLIT = 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
NOFILL_BELOW_TOPMETAL = [1, 5, 8, 10, 30, 50, 67]
BACK_END = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

# Front-end fill unit, in um from its lower-left corner
# Each Activ tile is crossed by a GatPoly bar, as the kit's own fill does, so
# that the chip reaches its GatPoly density in the room outside the cells. The
# bar overhangs the tile by 0.3 (end cap 0.18), and keeps 1.1 to every other
# tile and 0.8 to every other bar at this pitch.
UNIT_PITCH = 5.0
ACTIV_TILE = (0.3, 0.0, 3.9, 4.4)
POLY_BAR = (0.0, 0.5, 4.2, 3.9)

# Clearance of the front-end fill from cell outlines, which holds the spacing
# to the cells' Activ, poly, contacts and wells
CELL_CLEARANCE = 1.5

# Metal fill rules of the kit
METAL_SPACE = 0.42
METAL_MIN_WIDTH = 1.0
METAL_MAX_WIDTH = 5.0
TRANS_SPACE = 1.0

# Metal fill tiles
# The fill brings each tile of 54.2 um up to this density where there is room,
# and no further, to keep the coupling to signal wires low.
TARGET_DENSITY = 0.35
TILE_PITCHES = 10
THREADS = 4

# Tallest instance that counts as a standard cell
ROW_LIMIT = 10.0


START = time.time()


def report(message):
    print(f"Chip fill: {message} ({time.time() - START:.0f} s)", flush=True)


def read_def(path):
    """Die box and the hard placement blockages of the final DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    keepouts = []
    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        keepouts.append([float(v) / units for v in match.groups()])
    return die, keepouts


def flat(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def device_outlines(layout, top, seal_cell):
    """Outlines of the instances that hold devices, and those of the macros among them."""
    back_end = [index for index in layout.layer_indexes() if layout.get_info(index).layer in BACK_END]
    front_end = [index for index in layout.layer_indexes() if index not in back_end]
    has_devices = {}
    cells = db.Region()
    macros = db.Region()
    row_limit = int(round(ROW_LIMIT / layout.dbu))
    for instance in top.each_inst():
        index = instance.cell_index
        if index == seal_cell.cell_index():
            continue
        if index not in has_devices:
            cell = instance.cell
            has_devices[index] = any(not cell.bbox(layer).empty() for layer in front_end)
        if not has_devices[index]:
            continue
        cells.insert(instance.bbox())
        if instance.cell.bbox().height() > row_limit:
            macros.insert(instance.bbox())
    return cells.merged(), macros.merged()


def fill_front_end(layout, top, inside, seal_cell, keepouts):
    """Activ tiles crossed by GatPoly bars in the room outside the cells."""
    dbu = layout.dbu
    clearance = int(round(CELL_CLEARANCE / dbu))

    # Find the free room
    cells, _ = device_outlines(layout, top, seal_cell)
    blocked = cells.sized(clearance)
    for layer in (ACTIV, GATPOLY):
        blocked += flat(layout, seal_cell, layer, DRAWING).sized(clearance)
    for x1, y1, x2, y2 in keepouts:
        blocked.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
    free = (inside.sized(-clearance) - blocked).merged()
    report(f"{free.area() * dbu * dbu / 1e6:.3f} mm2 of room outside the cells")

    # Tile the room
    unit = layout.create_cell("FRONT_END_FILL_UNIT")
    unit.shapes(layout.layer(ACTIV, FILL)).insert(db.DBox(*ACTIV_TILE))
    unit.shapes(layout.layer(GATPOLY, FILL)).insert(db.DBox(*POLY_BAR))
    pitch = int(round(UNIT_PITCH / dbu))
    top.fill_region(free, unit.cell_index(), unit.bbox(), db.Vector(pitch, 0), db.Vector(0, pitch),
                    db.Point(0, 0))
    units = sum(instance.cell_inst.size() for instance in top.each_inst()
                if instance.cell_index == unit.cell_index())
    report(f"{units} Activ tiles with GatPoly bars")


class TileAreas(db.TileOutputReceiver):
    """Area of a layer in each tile, keyed by the tile's lower-left corner."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = area


def fill_metal(layout, top, inside, seal_cell):
    """Metal fill in the room that the kit's fill leaves between the wires."""
    dbu = layout.dbu
    space = int(round(METAL_SPACE / dbu))
    half_width = int(round(METAL_MIN_WIDTH / dbu)) // 2
    pitch = int(round((METAL_MAX_WIDTH + METAL_SPACE) / dbu))
    tile = TILE_PITCHES * pitch

    # Keep out of macros and transistor marks
    _, macros = device_outlines(layout, top, seal_cell)
    blocked = macros + flat(layout, top, *NO_METAL_FILL)
    blocked += flat(layout, top, *TRANS).sized(int(round(TRANS_SPACE / dbu)))

    # Cut the room into pieces no wider than the kit allows
    # The cuts also run along the tile edges, so that no piece crosses a tile.
    die = top.bbox()
    grid = db.Region()
    for x in range(0, die.right, pitch):
        grid.insert(db.Box(x, die.bottom, x + space, die.top))
    for y in range(0, die.top, pitch):
        grid.insert(db.Box(die.left, y, die.right, y + space))
    room = inside - blocked - grid

    for name, layer in METALS.items():

        # Find the pieces and the metal in each tile
        metal = flat(layout, top, layer, DRAWING) + flat(layout, top, layer, FILL)
        keep = flat(layout, top, layer, PIN) + flat(layout, top, layer, SLIT)
        pieces = db.Region()
        areas = TileAreas()
        tiling = db.TilingProcessor()
        tiling.dbu = dbu
        tiling.threads = THREADS
        tiling.tile_size(tile * dbu, tile * dbu)
        tiling.tile_origin(0, 0)
        tiling.tile_border(2 * METAL_SPACE, 2 * METAL_SPACE)
        tiling.input("room", room)
        tiling.input("metal", metal)
        tiling.input("keep", keep)
        tiling.input("nofill", flat(layout, top, layer, NOFILL))
        tiling.output("pieces", pieces)
        tiling.output("areas", areas)
        tiling.var("space", space)
        tiling.var("half_width", half_width)
        tiling.queue("var free = (_tile & room) - (metal + keep).sized(space) - nofill; "
                     "_output(pieces, free.sized(-half_width).sized(half_width)); "
                     "_output(areas, (_tile & metal).area)")
        tiling.execute(f"{name} fill")

        # Drop the pieces with a neck or a gap that the kit's rules measure across a corner
        pieces.min_coherence = True
        narrow = pieces.width_check(2 * half_width).edges() + pieces.space_check(space).edges()
        pieces -= pieces.interacting(narrow)

        # Add pieces to each tile up to the target density, largest first
        tiles = {}
        for piece in pieces.each():
            center = piece.bbox().center()
            tiles.setdefault((center.x // tile * tile, center.y // tile * tile), []).append(piece)
        chosen = db.Region()
        for corner, candidates in tiles.items():
            missing = TARGET_DENSITY * tile * tile - areas.areas.get(corner, 0)
            for piece in sorted(candidates, key=lambda polygon: -polygon.area()):
                if missing <= 0:
                    break
                chosen.insert(piece)
                missing -= piece.area()
        top.shapes(layout.layer(layer, FILL)).insert(chosen)
        report(f"{name}: {chosen.count()} of {pieces.count()} pieces, {chosen.area() * dbu * dbu / 1e6:.3f} mm2")


def main():
    step, source, target, def_file = sys.argv[1:5]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die, keepouts = read_def(def_file)
    report(f"{step} fill of {top.name}, die {die[2]:.1f} x {die[3]:.1f} um, {len(keepouts)} keep-outs")

    # Find the room inside the seal ring
    seal = flat(layout, top, *EDGE_SEAL).merged()
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("Chip fill: no seal ring in the layout")
    seal_cell = next(instance.cell for instance in top.each_inst() if instance.cell.name.startswith("sealring"))

    # Fill the front end or the metal
    if step == "front":

        # Mark the keep-outs
        # The kit's fill leaves shapes on its nofill layers alone, so the
        # keep-out stays clear below TopMetal1.
        for layer in NOFILL_BELOW_TOPMETAL:
            index = layout.layer(layer, NOFILL)
            for x1, y1, x2, y2 in keepouts:
                top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

        fill_front_end(layout, top, inside, seal_cell, keepouts)
    elif step == "metal":
        fill_metal(layout, top, inside, seal_cell)
    else:
        sys.exit(f"Chip fill: unknown step {step}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    report(f"wrote {target}")


main()
