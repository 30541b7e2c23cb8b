import argparse
import multiprocessing
import time

import klayout.db as db

# The kit's fill rules (um), from the SG13G2 layout rules for the filler layers
FILL_SPACE_TO_TRANS = {"metal": 1.0, "topmetal": 4.9}
METAL_SPACE = 0.42              # MnFil.b, MnFil.c
TOPMETAL_SPACE = 3.0            # TMnFil.b, TMnFil.c
FRONT_END_MARGIN = 1.5          # AFil.c, AFil.d, AFil.i, GFil.d, GFil.e
SEAL_MARGIN = 2.0
FRONT_END_SEAL_MARGIN = 5.0    # Seal.b

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Front-end layers that Activ and GatPoly fill keep clear of
FRONT_END_LAYERS = [
    (1, 0),     # Activ
    (5, 0),     # GatPoly
    (6, 0),     # Cont
    (7, 21),    # nSD:block
    (14, 0),    # pSD
    (26, 0),    # TRANS
    (28, 0),    # SalBlock
    (31, 0),    # NWell
    (32, 0),    # nBuLay
    (46, 21),   # PWell:block
]

WORK = {}                       # layout shared with the forked workers
GRID = 5                        # drawing grid in database units (1 nm)

# drawn, pin, filler, nofill and slit datatypes are 0, 2, 22, 23 and 24
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

# Each pattern is a square of the given side on a grid of the given pitch. The metal layers take
# a large square where it fits and then a small one in what is left, so that the narrow gaps
# between routes get fill as well. Metal4 and Metal5 are sparse over the logic, so their large
# squares are smaller to keep the whole chip under its 60% maximum.
WIDE_PATTERN = [(3.6, 4.4), (1.4, 2.0)]
METAL_PATTERNS = {
    "Metal1": WIDE_PATTERN,
    "Metal2": WIDE_PATTERN,
    "Metal3": WIDE_PATTERN,
    "Metal4": [(3.2, 4.4), (1.4, 2.0)],
    "Metal5": [(3.0, 4.4), (1.4, 2.0)],
    "TopMetal1": [(5.0, 8.0)],
    "TopMetal2": [(5.0, 8.0)],
}

# One front-end tile holds an Activ rectangle and, beside it, a GatPoly bar. They never overlap,
# so that no gate is drawn.
FRONT_END_PITCH = (6.0, 5.0)
ACTIV_BOX = (0.15, 0.25, 2.95, 4.75)
GATPOLY_BOX = (3.25, 0.45, 5.85, 4.55)


def parse_args():
    parser = argparse.ArgumentParser(description="Fill for the chip GDS")
    parser.add_argument("--input", required=True, help="GDS with the seal ring")
    parser.add_argument("--reference", required=True, help="the database's own GDS")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True, help="design top cell")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=250.0, help="metal fill tile in um")
    return parser.parse_args()


# A region built on a shape iterator reads the layout only when used. Copy the shapes, because
# the layout changes underneath.
def region(layout, cell, layer, datatype):
    shapes = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes.insert(cell.begin_shapes_rec(index))
    return shapes


def um(layout, value):
    return int(round(value / layout.dbu))


# The kit's seal ring comes as a cell of its own. Its shapes go into the top cell, which then
# holds the database's cells and nothing else.
def flatten_added(layout, top, keep):
    for inst in list(top.each_inst()):
        if layout.cell(inst.cell_index).name not in keep:
            inst.flatten(-1)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()


def seal_ring_inside(layout, top):
    ring = region(layout, top, *EDGE_SEAL).merged()
    holes = list(ring.holes().each())
    if not holes:
        raise SystemExit("no seal ring: the GDS has no EdgeSeal ring to fill inside")
    inside = db.Region(max(holes, key=lambda polygon: polygon.area()))
    return inside.sized(-um(layout, SEAL_MARGIN))


def fill(layout, area, shapes, footprint, pitch, origin=None):
    """Places the shapes on a grid of the pitch wherever the footprint lies wholly in the area."""
    cell = layout.create_cell("FILL_PATTERN")
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box).to_itype(layout.dbu))
    holder = layout.create_cell("FILL_HOLDER")
    holder.fill_region(area, cell.cell_index(), db.DBox(*footprint).to_itype(layout.dbu),
                       db.Vector(um(layout, pitch[0]), 0), db.Vector(0, um(layout, pitch[1])),
                       origin, None, db.Vector(0, 0), None)
    placed = {layer: region(layout, holder, *layer) for layer, _ in shapes}
    count = holder.child_instances()
    holder.clear_insts()
    holder.delete()
    cell.delete()
    layout.update()
    return placed, count


def clipped(layout, cell, layer, datatype, box):
    shapes = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes.insert(db.RecursiveShapeIterator(layout, cell, index, box, False))
    return shapes


def metal_tile(job):
    """Fills one tile of one metal layer and returns the squares as boxes in database units."""
    name, number, corners = job
    layout, top, inside = WORK["layout"], WORK["top"], WORK["inside"]
    kind = "topmetal" if name.startswith("TopMetal") else "metal"
    space = TOPMETAL_SPACE if kind == "topmetal" else METAL_SPACE
    tile = db.Box(*corners)
    halo = tile.enlarged(um(layout, FILL_SPACE_TO_TRANS[kind] + 1.0))

    # KEEP-OUTS
    keep_out = (clipped(layout, top, number, 0, halo) + clipped(layout, top, number, 2, halo))
    keep_out = keep_out.sized(um(layout, space))
    keep_out += clipped(layout, top, *TRANS, halo).sized(um(layout, FILL_SPACE_TO_TRANS[kind]))
    for datatype in (22, 23, 24):
        keep_out += clipped(layout, top, number, datatype, halo)
    keep_out += clipped(layout, top, *NO_METAL_FILL, halo)
    if kind == "topmetal":
        keep_out += WORK["pad_cells"]
    area = (inside & db.Region(tile)) - keep_out

    # SQUARES
    # A square's own box must lie in the area, and the squares keep half a space inside the
    # tile to keep their space to the next tile's.
    area &= db.Region(tile.enlarged(-um(layout, space / 2)))
    # The placer picks its own origin, so each square is moved down and left onto the 5 nm drawing
    # grid. The area shrinks by one grid step first, so that the move keeps every space.
    area = area.sized(-GRID)
    squares = []
    for side, pitch in METAL_PATTERNS[name]:
        area = area.with_bbox_min(um(layout, side), None, False)
        if area.is_empty():
            break
        square = (0.0, 0.0, side, side)
        placed, _ = fill(layout, area, [((number, 22), square)], square, (pitch, pitch))
        shapes = placed[(number, 22)]
        for box in (polygon.bbox() for polygon in shapes.each()):
            dx, dy = box.left % GRID, box.bottom % GRID
            squares.append((box.left - dx, box.bottom - dy, box.right - dx, box.top - dy))
        area -= shapes.sized(um(layout, space) + GRID)
    return name, number, squares


def main():
    args = parse_args()
    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    if round(layout.dbu * 1000) != 1:
        raise SystemExit(f"database unit {layout.dbu} um: the grid step assumes 1 nm")
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no top cell {args.top} in {args.input}")

    reference = db.Layout()
    reference.read(args.reference)
    flatten_added(layout, top, {cell.name for cell in reference.each_cell()})
    inside = seal_ring_inside(layout, top)
    print(f"read and flattened in {time.time() - start:.0f} s")

    # ACTIV AND GATPOLY
    # Cell outlines and the front-end shapes of the top cell (the seal ring's) are kept out.
    blocked = db.Region()
    for inst in top.each_inst():
        blocked.insert(inst.bbox())
    for layer in FRONT_END_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            blocked.insert(top.shapes(index))
    area = inside.sized(um(layout, SEAL_MARGIN - FRONT_END_SEAL_MARGIN))
    area -= blocked.merged().sized(um(layout, FRONT_END_MARGIN))
    placed, count = fill(layout, area, [(ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)],
                         (0.0, 0.0) + FRONT_END_PITCH, FRONT_END_PITCH, db.Point(0, 0))
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        top.shapes(layout.layer(*layer)).insert(placed[layer])
    print(f"front end: {count} tiles over {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
          f"Activ {placed[ACTIV_FILL].area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
          f"GatPoly {placed[GATPOLY_FILL].area() * layout.dbu ** 2 / 1e6:.3f} mm2 "
          f"({time.time() - start:.0f} s)", flush=True)

    # METALS
    # Every layer is filled in tiles, on worker processes forked with the layout in memory.
    # The pad ring's cells are black boxes to the flow, and TopMetal fill beside their own TopMetal
    # broke TM2Fil.c, so TopMetal fill stays out of them.
    pad_cells = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pad_cells.insert(inst.bbox())
    WORK.update(layout=layout, top=top, inside=inside, pad_cells=pad_cells.merged().sized(um(layout, TOPMETAL_SPACE)))
    step = um(layout, args.tile)
    box = inside.bbox()
    jobs = [(name, number, (x, y, min(x + step, box.right), min(y + step, box.top)))
            for name, number in METALS.items()
            for y in range(box.bottom, box.top, step)
            for x in range(box.left, box.right, step)]
    squares = {name: 0 for name in METALS}
    tiles = {name: 0 for name in METALS}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for name, number, boxes in pool.imap(metal_tile, jobs, chunksize=2):
            shapes = top.shapes(layout.layer(number, 22))
            for corners in boxes:
                shapes.insert(db.Box(*corners))
            squares[name] += len(boxes)
            tiles[name] += 1
            if tiles[name] == len(jobs) // len(METALS):
                print(f"{name}: {squares[name]} squares ({time.time() - start:.0f} s)", flush=True)

    layout.write(args.output)
    print(f"written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
