# Chip fill around the kit's metal fill

import re
import sys

import klayout.db as db

# Layers (layer, datatype)
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
EDGE_SEAL = (39, 0)
NOFILL_BELOW_TOPMETAL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]

# Activ fill tiles, as the kit's own Activ fill draws them
TILE = 3.4
PITCH = 5.0

# Clearance of the fill from cell outlines, which holds the spacing to the
# cells' Activ, poly, contacts and wells
CELL_CLEARANCE = 1.5


def read_def(path):
    """Die box and the hard placement blockages of the final DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    keepouts = []
    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        keepouts.append([float(v) / units for v in match.groups()])
    return die, keepouts


def main():
    source, target, def_file = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    die, keepouts = read_def(def_file)
    print(f"Chip fill: {top.name}, die {die[2]:.1f} x {die[3]:.1f} um, {len(keepouts)} keep-outs")

    # Mark the keep-outs
    # The kit's fill leaves shapes on its nofill layers alone, so the keep-out
    # stays clear below TopMetal1.
    for layer, datatype in NOFILL_BELOW_TOPMETAL:
        index = layout.layer(layer, datatype)
        for x1, y1, x2, y2 in keepouts:
            top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # Find the room inside the seal ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("Chip fill: no seal ring in the layout")
    seal_cells = {instance.cell_index for instance in top.each_inst()
                  if instance.cell.name.startswith("sealring")}

    # Fill Activ outside the cells
    # Tiles go only where no cell lies, off the keep-outs, so that no device
    # layer comes over a cell.
    clearance = int(round(CELL_CLEARANCE / dbu))
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index not in seal_cells:
            cells.insert(instance.bbox())
    blocked = cells.merged().sized(clearance)
    blocked += db.Region(top.begin_shapes_rec(layout.layer(*ACTIV))).sized(clearance)
    for x1, y1, x2, y2 in keepouts:
        blocked.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
    free = (inside.sized(-clearance) - blocked).merged()

    tile_cell = layout.create_cell("ACTIV_FILL_TILE")
    tile_cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(0, 0, TILE, TILE))
    pitch = int(round(PITCH / dbu))
    top.fill_region(free, tile_cell.cell_index(), tile_cell.bbox(), db.Vector(pitch, 0), db.Vector(0, pitch),
                    db.Point(0, 0))
    tiles = sum(instance.cell_inst.size() for instance in top.each_inst()
                if instance.cell_index == tile_cell.cell_index())
    print(f"Chip fill: {tiles} Activ tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free room")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"Chip fill: wrote {target}")


main()
