import fnmatch

import klayout.db as db

for name in ["input", "output", "top", "macros"]:
    if name not in globals():
        raise RuntimeError(f"fill: -rd {name}= is missing")

layout = db.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None or top_cell.parent_cells() != 0:
    raise RuntimeError(f"fill: {input} has no top cell {top}")

dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# OUTLINES
# Cell outlines come from each cell's prBoundary, the die from the top cell's.
die = top_cell.bbox()
outlines = top_cell.begin_shapes_rec(layer(189, 4))
outlines.min_depth = 1
cells = db.Region(outlines)
cells.merge()
if cells.is_empty():
    raise RuntimeError(f"fill: no cell outline (189/4) under {top}")

macro_cells = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, macros)]
macro_outlines = db.Region()
for instance in top_cell.each_inst():
    if instance.cell_index in macro_cells:
        macro_outlines.insert(instance.bbox())
if macro_outlines.is_empty():
    raise RuntimeError(f"fill: no instance of {macros} in {top}")

# KIT LAYERS
ACTIV, ACTIV_FILLER, ACTIV_NOFILL = (1, 0), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILLER, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK = (6, 0), (7, 21), (14, 0), (26, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
TOPMETAL1 = 126
NO_METAL_FILLER = (160, 0)

# FILL LAYERS
# Each fill keeps the kit filler's distances to the drawn layers ("clear"), and to both sides of a well's
# edge ("edges"). It stays "margin" inside the die edge, so that the SoC's shapes may abut the block, and as
# far from each macro, whose inside it never enters. Activ and GatPoly fill stay outside every cell
# outline, since sign-off allows no device layer over a cell.
ACTIV_FILL = {
    "layer": ACTIV_FILLER,
    "needed": True,
    "margin": 1.5,
    "outside_cells": True,
    "clear": [(ACTIV, 0.42), (GATPOLY, 1.1), (CONT, 1.1), (TRANS, 1.0), (ACTIV_NOFILL, 0.0)],
    "edges": [(NWELL, 1.0), (NBULAY, 1.0), (PWELL_BLOCK, 1.5)],
    "patterns": [(4.9, 4.9, 0.6), (4.9, 3.0, 0.6), (3.0, 4.9, 0.6), (3.0, 3.0, 0.6), (1.5, 1.5, 0.6)],
}

# GatPoly fill takes only what the Activ fill leaves. Activ is the layer short of its minimum, while the
# cells alone hold GatPoly above its own.
GATPOLY_FILL = {
    "layer": GATPOLY_FILLER,
    "needed": False,
    "margin": 1.5,
    "outside_cells": True,
    "clear": [(ACTIV, 1.1), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1),
              (TRANS, 1.1), (GATPOLY_NOFILL, 0.0), (ACTIV_FILLER, 0.8)],
    "edges": [(NWELL, 1.1), (NBULAY, 1.1)],
    "patterns": [(5.0, 1.4, 0.8), (1.4, 5.0, 0.8), (1.4, 1.4, 0.8)],
}


def metal_fill(number, vertical, open_space):
    bar = (1.0, 4.9) if vertical else (4.9, 1.0)
    return {
        "layer": (number, 22),
        "needed": True,
        "margin": 0.5,
        "outside_cells": False,
        "clear": [((number, 0), 0.42), ((number, 2), 0.42), (TRANS, 1.0), ((number, 23), 0.0), ((number, 24), 0.0),
                  (NO_METAL_FILLER, 0.0)],
        "edges": [],
        "patterns": [(4.0, 4.0, open_space), (*bar, 0.6), (1.0, 1.0, 0.6)],
    }


TOPMETAL1_FILL = {
    "layer": (TOPMETAL1, 22),
    "needed": True,
    "margin": 3.05,
    "outside_cells": False,
    "clear": [((TOPMETAL1, 0), 3.0), ((TOPMETAL1, 2), 3.0), (TRANS, 4.9), ((TOPMETAL1, 23), 0.0),
              ((TOPMETAL1, 24), 0.0), (NO_METAL_FILLER, 0.0)],
    "edges": [],
    "patterns": [(10.0, 10.0, 3.05), (5.0, 10.0, 3.05), (5.0, 5.0, 3.05)],
}

# Metal1 to Metal5 with the direction of their bars. Metal4 and Metal5 are mostly open, so their large
# squares stand further apart, which keeps them below the 60% global maximum.
METALS = [(8, False, 0.6), (10, True, 0.6), (30, False, 0.6), (50, True, 1.0), (67, False, 1.0)]
FILLS = [ACTIV_FILL, GATPOLY_FILL] + [metal_fill(*metal) for metal in METALS] + [TOPMETAL1_FILL]


def drawn(source, box):
    shapes = layout.begin_shapes_overlapping(top_cell.cell_index(), layer(*source), box)
    shapes.unselect_cells(macro_cells)
    return db.Region(shapes)


# FREE AREA IN TILES
# The free area is found tile by tile, which keeps each sizing small, and the fill is then laid over the
# whole die at once, so that it needs no seam at the tile borders.
TILE = um(200.0)
HALO = um(5.0)
GRID = um(0.005)
patterns = []

for fill in FILLS:
    target = layer(*fill["layer"])
    area = db.Region(die.enlarged(-um(fill["margin"]), -um(fill["margin"])))
    area -= macro_outlines.sized(um(fill["margin"]))
    if fill["outside_cells"]:
        area -= cells

    free = db.Region()
    for y in range(die.bottom, die.top, TILE):
        for x in range(die.left, die.right, TILE):
            tile = db.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top))
            window = tile.enlarged(HALO, HALO)
            part = area & db.Region(tile)
            for source, distance in fill["clear"]:
                part -= drawn(source, window).sized(um(distance))
            for source, distance in fill["edges"]:
                shapes = drawn(source, window)
                part -= shapes.sized(um(distance)) - shapes.sized(-um(distance))
            free += part
    free.merge()

    # PATTERNS
    # Smaller patterns take what the larger ones leave, one fill space away from them. Each pattern is laid
    # on a raster from the die corner, then again shifted by half its pitch, or by quarters across a bar,
    # so that narrow strips fill too. A fixed raster keeps every box on the 5 nm grid and one fill space
    # from its neighbours, which KLayout's own choice of origin for each polygon does not.
    placed = layout.create_cell("fill_placed")
    for width, height, space in fill["patterns"]:
        pattern = layout.create_cell(f"fill_pattern_{len(patterns)}")
        box = db.Box(0, 0, um(width), um(height))
        pattern.shapes(target).insert(box)
        patterns.append(pattern.cell_index())
        pitch_x, pitch_y = um(width + space), um(height + space)
        steps_x, steps_y = (4 if width < height else 2), (4 if height < width else 2)
        for step_y in range(steps_y):
            for step_x in range(steps_x):
                shift = db.Vector(pitch_x * step_x // steps_x // GRID * GRID,
                                  pitch_y * step_y // steps_y // GRID * GRID)
                placed.fill_region(free, pattern.cell_index(), box, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                                   die.p1 + shift)
                free -= db.Region(placed.begin_shapes_rec(target)).sized(um(space))
    boxes = db.Region()
    boxes.insert(placed.begin_shapes_rec(target))
    placed.delete()

    # The fill goes into the top cell as plain boxes, so the GDS holds no cell that the database lacks.
    if boxes.is_empty() and fill["needed"]:
        raise RuntimeError(f"fill: nothing drawn on {fill['layer'][0]}/{fill['layer'][1]}")
    top_cell.shapes(target).insert(boxes)
    print(f"fill {fill['layer'][0]}/{fill['layer'][1]}: {boxes.count()} shapes, {boxes.area() * dbu * dbu:.0f} um2")

# RESULT
for pattern_index in patterns:
    layout.cell(pattern_index).delete()

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)
