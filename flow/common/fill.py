import argparse
import fnmatch
import multiprocessing
import os

import klayout.db as db

# LAYERS
# name: (layer number, space between fill shapes um, passes of (square um, pitch um,
# distance to other shapes um)). The second pass reaches gaps between wires. Metal4 and
# Metal5 get smaller squares, because they are nearly empty inside the partitions and
# larger squares would take those windows close to the 75% limit. Metal2's second pass
# ("free") aligns its grid to each gap instead of the origin, because the gaps between
# vertical wires in the cell rows are narrow. With the grid fixed to the origin, the chip's
# window (2000, 2000) to (2800, 2800) um over the partitions' east ends read 24.99% against
# 25% (record 025). With the chip's own fill aligned to the gaps it read 25.73%.
METALS = {
    "Metal1": (8, 0.5, [(3.0, 3.6, 1.0), (1.0, 1.5, 0.5)]),
    "Metal2": (10, 0.5, [(3.0, 3.6, 1.0), (1.0, 1.5, 0.5, "free")]),
    "Metal3": (30, 0.5, [(3.0, 3.6, 1.0), (1.0, 1.5, 0.5)]),
    "Metal4": (50, 0.5, [(2.0, 2.8, 1.0), (1.0, 1.5, 0.5)]),
    "Metal5": (67, 0.5, [(2.0, 2.8, 1.0), (1.0, 1.5, 0.5)]),
    "TopMetal1": (126, 3.5, [(6.0, 9.5, 3.5)]),
    "TopMetal2": (134, 3.5, [(6.0, 9.5, 3.5)]),
}

ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK = (1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
EDGE_SEAL, PASSIV, BOND_PAD, NO_METAL_FILL = (39, 0), (9, 0), (41, 0), (160, 0)
FILL, NO_FILL, SLIT = 22, 23, 24

# Activ squares with a GatPoly bar in the gap to their right. The bar stays 0.3 um clear of
# the Activ fill, since poly that touches it would need a 0.18 um end cap (GFil.j).
ACTIV_SQUARE, ACTIV_PITCH = 3.0, 4.3
POLY_BAR = (ACTIV_SQUARE + 0.3, 0.0, ACTIV_SQUARE + 1.0, ACTIV_SQUARE)

SEAL_MARGIN = 6.0      # from the ring's inner edge, over Seal.b's 4.9 um
EDGE_MARGIN = 1.0      # from a block's outline
OUTLINE_MARGIN = 1.0   # from the outline of a cell that metal fill keeps clear of
PAD_MARGIN = 10.0      # from passivation openings and bond pads
TILE = 300.0
FILL_SPACE_MIN = 0.42   # the kit's space between fill shapes
FREE_MARGIN = 0.25     # inside each tile, so that gap-aligned fill in neighbouring tiles stays 0.5 um apart

# KEEP-OUT
# The kit's density windows are 800 um wide, so every window that overlaps the keep-out
# lies within 800 um of it. There Metal1 gets bars between the rails of each row after its
# first pass, because the rows beside the keep-out hold filler cells, whose only Metal1 is
# their rails, and the small squares fit no more than one in a row. Rows lie on a 3.78 um
# grid from the die origin, since the floorplan snaps the core to whole sites.
WINDOW_REACH = 800.0
ROW_HEIGHT = 3.78
RAIL_BAR = (0.0, 0.74, 2.3, 3.04)   # 0.52 um clear of 0.44 um rails
RAIL_BAR_PITCH = 2.8


def parse():
    parser = argparse.ArgumentParser(description="Seal ring and density fill in the top cell of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--output", help="default: rewrite the input")
    parser.add_argument("--seal-ring", help="GDS of the kit's seal ring, placed at the origin")
    parser.add_argument("--clear-cells", nargs="*", default=[],
                        help="cells (patterns) whose outlines metal fill keeps clear of, on each layer that they draw")
    parser.add_argument("--keep-out", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um that takes no fill on any layer")
    parser.add_argument("--dense-metals", nargs="*", default=[], choices=list(METALS),
                        help="metals that get rail bars within reach of the keep-out's density windows")
    parser.add_argument("--no-front-end", action="store_true", help="metal fill only")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--top-metal", default="TopMetal2", choices=list(METALS), help="highest metal to fill")
    return parser.parse_args()


def region(cell, layer, near=None):
    """Every shape on the layer at or below the cell, flat, touching the region near."""
    index = cell.layout().find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(cell.layout(), cell, index, near, False) if near else cell.begin_shapes_rec(index)
    return db.Region(shapes)


args = parse()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"fill.py: {args.gds} has no cell {args.top}")
dbu = layout.dbu
um = lambda value: round(value / dbu)

# EARLIER RUN
# Fill and the ring are removed first, and the file is left as it is when the new ones
# come out the same, so a second run never changes it.
ring_name = f"{args.top}_seal_ring"
fill_layers = [(number, FILL) for number, *_ in METALS.values()] + [(ACTIV[0], FILL), (GATPOLY[0], FILL)]


def added_shapes():
    shapes = {}
    ring = layout.cell(ring_name) if layout.has_cell(ring_name) else None
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if (info.layer, info.datatype) in fill_layers:
            shapes["fill", info.layer, info.datatype] = db.Region(top.shapes(index))
        if ring:
            shapes["ring", info.layer, info.datatype] = db.Region(ring.shapes(index))
    return {key: value for key, value in shapes.items() if not value.is_empty()}


earlier = added_shapes()
for number, purpose in fill_layers:
    index = layout.find_layer(number, purpose)
    if index is not None:
        top.shapes(index).clear()
if layout.has_cell(ring_name):
    layout.delete_cell(layout.cell(ring_name).cell_index())

# SEAL RING
if args.seal_ring:
    source = db.Layout()
    source.read(args.seal_ring)
    ring = layout.create_cell(ring_name)
    ring.copy_tree(source.top_cell())
    ring.flatten(True)
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))

# FILL AREA
# Inside the seal ring when there is one, else inside the block's outline.
outline = top.bbox()
area = db.Region(outline.enlarged(-um(EDGE_MARGIN)))
seal = region(top, EDGE_SEAL)
if not seal.is_empty():
    area = seal.merged().holes().sized(-um(SEAL_MARGIN))
pads = (region(top, PASSIV) - seal.merged().sized(um(PAD_MARGIN))) + region(top, BOND_PAD)
area -= pads.sized(um(PAD_MARGIN))
near_keep_out = None
if args.keep_out:
    keep_out = db.Box(*(um(value) for value in args.keep_out))
    area -= db.Region(keep_out)
    near_keep_out = db.Region(keep_out.enlarged(um(WINDOW_REACH), um(WINDOW_REACH)))

# CELL OUTLINES
# Front-end fill keeps out of every cell. Metal fill keeps out of the named cells (a block
# that fills itself, a memory) on the layers that they draw.
def draws(cell, number):
    index = layout.find_layer(number, 0)
    return index is not None and not cell.bbox(index).empty()


def outlines(box, keep):
    """Outlines of the cells near the box that the fill keeps out of."""
    found = db.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell.name != ring_name and keep(instance.cell):
            found.insert(instance.bbox())
    return found


clear_cells = lambda cell: any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.clear_cells)
front_end_clear = (lambda cell: True, 1.5)
metal_clear = {name: (lambda cell, number=number: clear_cells(cell) and draws(cell, number), OUTLINE_MARGIN)
               for name, (number, *_) in METALS.items()}

# KEEP-OUTS
# (layer, distance um) for each pass. Every purpose of a metal counts, with fill and slits
# of the cells below.
metals = list(METALS)[:list(METALS).index(args.top_metal) + 1]
jobs = []
for name in metals:
    number, fill_space, passes = METALS[name]
    trans_space = 4.9 if name.startswith("Top") else 1.0
    blocks = lambda distance: [((number, purpose), distance) for purpose in (0, 2, SLIT)] + [
        ((number, FILL), fill_space), ((number, NO_FILL), 0.0), (NO_METAL_FILL, 0.0), (TRANS, trans_space)]
    for index, (square, pitch, distance, *free) in enumerate(passes):
        jobs.append((name, (number, FILL), (0.0, 0.0, square, square), (pitch, pitch), blocks(distance),
                     metal_clear[name], None, bool(free)))
        if index == 0 and name in args.dense_metals and near_keep_out:
            jobs.append((name, (number, FILL), RAIL_BAR, (RAIL_BAR_PITCH, ROW_HEIGHT), blocks(0.5),
                         metal_clear[name], near_keep_out, False))

front_end = [(ACTIV, 1.1), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1),
             (NWELL, 1.1), (NBULAY, 1.1), (PWELL_BLOCK, 1.5), (TRANS, 1.1)]
front_end_fill = [((ACTIV[0], NO_FILL), 0.0), ((GATPOLY[0], NO_FILL), 0.0)]
if not args.no_front_end:
    jobs += [("Activ", (ACTIV[0], FILL), (0.0, 0.0, ACTIV_SQUARE, ACTIV_SQUARE), (ACTIV_PITCH, ACTIV_PITCH),
              front_end + front_end_fill, front_end_clear, None, False),
             ("GatPoly", (GATPOLY[0], FILL), POLY_BAR, (ACTIV_PITCH, ACTIV_PITCH),
              front_end + front_end_fill, front_end_clear, None, False)]

# FILL
# Tile by tile, the room left by every keep-out is filled on a grid fixed to the origin. A
# shape belongs to the tile that holds its lower left corner, so none is lost or doubled at
# tile edges. A free pass aligns to each gap instead, so it fills only inside its tile.
# Each layer is filled in a process of its own, forked from this one.
def spaced(boxes):
    """The boxes less those nearer than the kit's fill spacing to another. Two rooms that
    touch at a corner take grids of their own in a free pass, so their squares can come
    0.15 um apart (M2Fil.b)."""
    every = db.Region(boxes)
    errors = db.Region()
    for pairs in (every.isolated_check(um(FILL_SPACE_MIN)), every.notch_check(um(FILL_SPACE_MIN))):
        errors += pairs.polygons(1)
    if errors.is_empty():
        return boxes
    separate = db.Region(boxes)
    separate.merged_semantics = False
    return [polygon.bbox() for polygon in separate.not_interacting(errors).each()]


def fill(group):
    added = {}
    for name, target, square, pitch, blocks, clear, within, free in groups[group]:
        left, bottom, right, top_edge = (um(value) for value in square)
        width, height, step_x, step_y = right - left, top_edge - bottom, um(pitch[0]), um(pitch[1])
        shape = layout.create_cell("fill_shape")
        shape.shapes(layout.layer(*target)).insert(db.Box(0, 0, width, height))
        holder = layout.create_cell("fill_holder")
        reach = um(max(distance for _, distance in blocks) + 1.0)
        for x in range(outline.left, outline.right, um(TILE)):
            for y in range(outline.bottom, outline.top, um(TILE)):
                tile = db.Box(x, y, min(x + um(TILE), outline.right), min(y + um(TILE), outline.top))
                corners = db.Box(tile.left, tile.bottom, tile.right + width - 1, tile.top + height - 1)
                if free:
                    corners = tile.enlarged(-um(FREE_MARGIN), -um(FREE_MARGIN))
                room = (area & db.Region(corners)) - outlines(corners.enlarged(reach), clear[0]).sized(um(clear[1]))
                if within is not None:
                    room &= within
                near = room.sized(reach)
                for layer, distance in blocks:
                    if room.is_empty():
                        break
                    found = region(top, layer, near)
                    if not found.is_empty():
                        room -= found.sized(um(distance)) if distance else found
                if not room.is_empty():
                    holder.fill_region(room, shape.cell_index(), db.Box(0, 0, width, height), db.Vector(step_x, 0),
                                       db.Vector(0, step_y), None if free else db.Point(left, bottom))
        holder.flatten(False)
        boxes = [item.box for item in holder.shapes(layout.layer(*target)).each()]
        if free and boxes:
            boxes = spaced(boxes)
        top.shapes(layout.layer(*target)).insert(db.Region(boxes))
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(shape.cell_index())
        added.setdefault(target, []).extend((box.left, box.bottom, box.right, box.top) for box in boxes)
        print(f"{name:10s} {len(boxes):9d} fill shapes, {sum(box.area() for box in boxes) * dbu * dbu / 1e6:.3f} mm2", flush=True)
    return added


groups = {}
for job in jobs:
    groups.setdefault(job[0] if job[0] in METALS else "front end", []).append(job)
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.map(fill, list(groups), chunksize=1)
for added in results:
    for target, boxes in sorted(added.items()):
        top.shapes(layout.layer(*target)).insert(db.Region([db.Box(*box) for box in boxes]))

# WRITE
now = added_shapes()
same = now.keys() == earlier.keys() and all((now[key] ^ earlier[key]).is_empty() for key in now)
if same and args.output in (None, args.gds):
    print(f"fill.py: {args.gds} already holds this seal ring and fill")
    raise SystemExit(0)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output = args.output or args.gds
layout.write(output + ".part", options)
os.replace(output + ".part", output)
