import collections
import sys
import time

import klayout.db as db

FILL = 22
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 10.0
ROW_HEIGHT = 10.0
ROW_PITCH = 3.78
TILE = 200.0

# keep-outs, in um
BLOCK_MARGIN = {"feol": 3.0, "metal": 2.0, "top": 5.0}

# The SRAMs draw nothing on Metal5, where the grid's straps cross them, and over a window of
# mostly macros those straps alone stay under the kit's 25% Metal5 density. Metal5 is filled over
# them too, kept off their own shapes like any other wire.
MACRO_PREFIX = "RM_IHPSG13_"
FILLED_OVER_MACROS = ("Metal5",)
CELL_MARGIN = 1.2

# fill passes as (width, height, x pitch, y pitch), largest first; a pitch of ROW sets the
# lattice to the rows, with the shape centred between two rails
ROW = None
ACTIV = (3.4, 4.4)
POLY = (1.6, 4.0)
FEOL_PITCH = (6.2, 4.85)
ACTIV_SMALL = (1.6, 1.6, 2.1, 2.1)
FEOL_SPACING = 0.6
LOWER = [(3.0, 3.0, 4.2, 4.2), (1.2, 1.2, 2.0, 2.0)]
DENSE = [(4.0, 4.0, 4.6, 4.6), (1.6, 1.6, 2.1, 2.1), (1.0, 1.0, 1.5, 1.5)]
METALS = {
    "Metal1": (8, 0.42, DENSE[:1] + [(2.0, 2.0, 2.6, ROW)] + DENSE[1:]),
    "Metal2": (10, 0.42, DENSE),
    "Metal3": (30, 0.42, LOWER),
    "Metal4": (50, 0.42, LOWER),
    "Metal5": (67, 0.42, LOWER),
    "TopMetal1": (126, 3.0, [(8.0, 8.0, 11.0, 11.0), (5.0, 5.0, 8.0, 8.0)]),
    "TopMetal2": (134, 3.0, [(8.0, 8.0, 11.0, 11.0), (5.0, 5.0, 8.0, 8.0)]),
}


def um(layout, value):
    return round(value / layout.dbu)


def shapes(layout, top, number, skipped, datatypes=(0, 2)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            region.insert(shapes)
    return region


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    return cell


def tiled_fill(layout, top, name, allowed, passes, spacing):
    # each pass keeps to one lattice from the die origin
    holder = layout.create_cell(name)
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    # tiles give up half the spacing at their edges, so that the passes of two tiles keep apart
    step, frame, half = um(layout, TILE), allowed.bbox(), (spacing + 1) // 2
    for y in range(frame.bottom, frame.top, step):
        for x in range(frame.left, frame.right, step):
            region = allowed & db.Region(db.Box(x + half, y + half, x + step - half, y + step - half))
            for cell, footprint, column, row, origin in passes:
                if region.is_empty():
                    break
                # polygons that take no fill at all come back apart from the rest
                left, untouched = db.Region(), db.Region()
                holder.fill_region(region, cell.cell_index(), footprint, db.Vector(column, 0), db.Vector(0, row),
                                   origin, left, db.Vector(spacing, spacing), untouched)
                region = left + untouched
    placed = {cell.cell_index(): 0 for cell, *_ in passes}
    for instance in holder.each_inst():
        placed[instance.cell_index] += instance.size()
    counts = [placed[cell.cell_index()] for cell, *_ in passes]
    for cell, *_ in passes:
        if not placed[cell.cell_index()]:
            layout.delete_cell(cell.cell_index())
    return counts


def main(source, target):
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox().area()

    # placed cells: rows of standard cells, and blocks (macros, pads)
    rows, blocks, block_cells, phases = db.Region(), db.Region(), set(), collections.Counter()
    other_blocks, macro_cells = db.Region(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or not instance.cell.bbox(layout.layer(*EDGE_SEAL)).empty():
            continue
        # by the cell's own height, since the pad ring's narrow fillers lie on their side on
        # the short edges and would pass for row cells there
        box = instance.bbox()
        if instance.cell.bbox().height() > um(layout, ROW_HEIGHT):
            blocks.insert(box)
            block_cells.add(instance.cell_index)
            if name.startswith(MACRO_PREFIX):
                macro_cells.add(instance.cell_index)
            else:
                other_blocks.insert(box)
        else:
            rows.insert(box)
            phases[instance.trans.disp.y % um(layout, ROW_PITCH)] += 1
    blocks.merge()
    other_blocks.merge()
    phase = phases.most_common(1)[0][0] if phases else 0

    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    if seal.is_empty():
        sys.exit("no seal ring in the layout")
    inside = seal.holes().sized(-um(layout, SEAL_MARGIN))
    print(f"{len(block_cells)} block masters, {blocks.count()} block outlines, {rows.count()} row cells")

    def fill_pass(name, shapes, width, height, column, row):
        cell = fill_cell(layout, name, shapes)
        origin = db.Point(0, 0)
        if row is ROW:
            row = ROW_PITCH
            origin = db.Point(0, phase + um(layout, (ROW_PITCH - height) / 2))
        return cell, db.Box(0, 0, um(layout, width), um(layout, height)), um(layout, column), um(layout, row), origin

    def percent(area):
        return f"{100 * area / (die * layout.dbu ** 2):.2f}%"

    # activ and gate poly, outside every cell
    feol = inside - blocks.sized(um(layout, BLOCK_MARGIN["feol"])) - rows.sized(um(layout, CELL_MARGIN))
    activ_width, activ_height = ACTIV
    poly_width, poly_height = POLY
    gap = (FEOL_PITCH[0] - activ_width - poly_width) / 2
    unit = [((1, FILL), (0, 0, activ_width, activ_height)),
            ((5, FILL), (activ_width + gap, 0, activ_width + gap + poly_width, poly_height))]
    width, height, column, row = ACTIV_SMALL
    passes = [fill_pass("fill_activ_poly", unit, activ_width + gap + poly_width, max(activ_height, poly_height), *FEOL_PITCH),
              fill_pass("fill_activ", [((1, FILL), (0, 0, width, height))], *ACTIV_SMALL)]
    units, squares = tiled_fill(layout, top, "fill_feol", feol, passes, um(layout, FEOL_SPACING))
    print(f"Activ fill {percent(units * activ_width * activ_height + squares * width * height)} of the die, "
          f"GatPoly fill {percent(units * poly_width * poly_height)}, {time.time() - start:.0f} s")

    # metals, spaced from every wire and pin outside the blocks
    skipped = list(block_cells)
    for name, (number, spacing, sizes) in METALS.items():
        margin = BLOCK_MARGIN["top" if name.startswith("Top") else "metal"]
        if name in FILLED_OVER_MACROS:
            metal = shapes(layout, top, number, [cell for cell in skipped if cell not in macro_cells])
            kept_out = other_blocks
        else:
            metal = shapes(layout, top, number, skipped)
            kept_out = blocks
        allowed = inside - kept_out.sized(um(layout, margin)) - metal.sized(um(layout, spacing))
        passes = [fill_pass(f"fill_{name.lower()}_{at}", [((number, FILL), (0, 0, width, height))], width, height, column, row)
                  for at, (width, height, column, row) in enumerate(sizes)]
        counts = tiled_fill(layout, top, f"fill_{name.lower()}", allowed, passes, um(layout, spacing))
        area = sum(count * width * height for count, (width, height, *_) in zip(counts, sizes))
        print(f"{name} fill {percent(area)} of the die, {time.time() - start:.0f} s")

    layout.write(target)


if __name__ == "__main__":
    main(*sys.argv[1:3])
