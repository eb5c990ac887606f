# ======================================================================
# fill.py
# Metal, Activ and GatPoly fill in the streamed GDS
# ======================================================================

# klayout -zz -r flow/fill.py -rd gds=GDS -rd filled=GDS -rd areas=FILE
# FILE holds the die and keep-out boxes in um, one "name x0 y0 x1 y1" a line.

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


boxes = {}
with open(areas) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5:
            boxes[fields[0]] = pya.Box(*[um(float(value)) for value in fields[1:]])
die = boxes["die"]
keepout = pya.Region(boxes["keepout"])


# Shapes of one layer, flat. The SRAMs' own layouts are skipped below
# Metal5, where fill stays off them anyway; flattening their arrays would
# take most of the run.
def shapes(layer, datatype):
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    if layer not in (67, 126):
        iterator.unselect_cells("RM_IHPSG13*")
    return pya.Region(iterator)


# Outlines of the SRAMs and of every standard cell, fill cells included
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        cells.insert(instance.bbox())
transistor_marker = shapes(26, 0)


# Fill boxes stand on a regular grid over the die. A box is kept when the
# box grown by its spacing meets no shape of the obstacles, so every kept
# box keeps at least that spacing. Checking whole boxes against the shapes
# is much faster than subtracting the shapes from the die.
def candidates(width, height, step_x, step_y, offset_x=0.0, offset_y=0.0, select=None):
    region = pya.Region()
    columns = int((die.width() * dbu - width - offset_x) // step_x) + 1
    lines = int((die.height() * dbu - height - offset_y) // step_y) + 1
    for i in range(columns):
        for j in range(lines):
            if select is not None and not select(i, j):
                continue
            x = die.left + um(offset_x + i * step_x)
            y = die.bottom + um(offset_y + j * step_y)
            region.insert(pya.Box(x, y, x + um(width), y + um(height)))
    return region


def place(layer, boxes_region, obstacles, spacing):
    boxes_region.merged_semantics = False
    grown = boxes_region.sized(um(spacing), um(spacing), 2)
    grown.merged_semantics = False
    kept = grown.not_interacting(obstacles)
    kept.merged_semantics = False
    kept = kept.sized(-um(spacing), -um(spacing), 2)
    top.shapes(layout.layer(layer, 22)).insert(kept)
    return kept.count()


report = []

# ----------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------

# Metal1, Metal4 and Metal5: 4 um squares 1 um apart, then 1 um squares
# 0.42 um apart in what is left. Each keeps 0.42 um from drawn metal and
# pins and 1 um from transistor markers. The monitor's keep-out gets no fill
# below TopMetal1, and the SRAMs get none below Metal5, since their own
# layout sets their density there.
#
# Metal2 and Metal3 get region fill instead (region_fill below): squares
# on a fixed grid left them at 31.03% and 34.19% against 35% on groute_49's
# route, since the short wires of the router leave few gaps of 1.84 um in
# both directions (runs/droute_1.rst, Section 7; runs/droute_3.rst).
metals = [("Metal1", 8), ("Metal4", 50), ("Metal5", 67)]
for name, layer in metals:
    drawn = shapes(layer, 0) + shapes(layer, 2)
    blocked = keepout + shapes(layer, 23) + transistor_marker.sized(um(0.58), um(0.58), 2)
    if layer != 67:
        blocked += macros
    placed = place(layer, candidates(4.0, 4.0, 5.0, 5.0), drawn + blocked, 0.42)
    placed += place(layer, candidates(1.0, 1.0, 1.42, 1.42, 0.21, 0.21), drawn + blocked + shapes(layer, 22).sized(um(1.58), um(1.58), 2), 0.42)
    report.append((name, placed))


# Region fill: all the room that lies 0.42 um from drawn metal, pins,
# macros, the keep-out and no-fill shapes, and 1 um from transistor
# markers, cut by a grid of 4.56 um squares at 5 um steps (so that no
# piece is over 5 um, MFil.a2, and pieces of neighbouring squares keep
# 0.44 um), then opened by 1 um so that no part is narrower (MFil.a1). A
# piece that still breaks the width, the 0.42 um fill spacing (MFil.b) or
# the spacing to metal (MFil.c) is dropped. The die is worked in tiles of
# 250 um, a whole number of grid steps, each read with 2 um of context.
def region_fill(layer, tile_um=250.0, pitch=5.0, square=4.56, width=1.0, spacing=0.42):
    output = top.shapes(layout.layer(layer, 22))
    placed = 0
    dropped = 0
    columns = int(die.width() * dbu // tile_um) + 1
    lines = int(die.height() * dbu // tile_um) + 1
    half = um(width / 2 + 0.003)
    for i in range(columns):
        for j in range(lines):
            tile = pya.Box(die.left + um(i * tile_um), die.bottom + um(j * tile_um),
                           min(die.right, die.left + um((i + 1) * tile_um)),
                           min(die.top, die.bottom + um((j + 1) * tile_um)))
            if tile.width() <= 0 or tile.height() <= 0:
                continue
            context = tile.enlarged(um(2.0), um(2.0))
            drawn = tile_shapes(layer, 0, context) + tile_shapes(layer, 2, context)
            blocked = (keepout + macros + tile_shapes(layer, 23, context, False)
                       + tile_shapes(26, 0, context, False).sized(um(0.58), um(0.58), 2)) & pya.Region(context)
            grid = pya.Region()
            for gx in range(int(tile.width() * dbu // pitch) + 1):
                for gy in range(int(tile.height() * dbu // pitch) + 1):
                    box = pya.Box(tile.left + um(gx * pitch), tile.bottom + um(gy * pitch),
                                  tile.left + um(gx * pitch + square), tile.bottom + um(gy * pitch + square))
                    if box.right <= tile.right and box.top <= tile.top:
                        grid.insert(box)
            pieces = grid - (drawn + blocked).sized(um(spacing), um(spacing), 2)
            pieces = (pieces.sized(-half, -half, 2).sized(half, half, 2) & grid).merged()
            for _ in range(4):
                bad = (pieces.width_check(um(width)).edges() + pieces.space_check(um(spacing)).edges()
                       + pieces.separation_check(drawn + blocked, um(spacing)).first_edges())
                if bad.is_empty():
                    break
                drop = pieces.interacting(bad)
                dropped += drop.count()
                pieces -= drop
            if not (pieces.width_check(um(width)).is_empty() and pieces.space_check(um(spacing)).is_empty()
                    and pieces.separation_check(drawn + blocked, um(spacing)).is_empty()):
                raise RuntimeError(f"region fill of layer {layer} breaks a rule in tile {tile}")
            for piece in pieces.each():
                if piece.bbox().width() > um(5.0) or piece.bbox().height() > um(5.0):
                    raise RuntimeError(f"region fill piece over 5 um in layer {layer}: {piece.bbox()}")
            output.insert(pieces)
            placed += pieces.count()
    return placed, dropped


def tile_shapes(layer, datatype, box, skip_macros=True):
    iterator = top.begin_shapes_rec_overlapping(layout.layer(layer, datatype), box)
    if skip_macros:
        iterator.unselect_cells("RM_IHPSG13*")
    return pya.Region(iterator)


for name, layer in [("Metal2", 10), ("Metal3", 30)]:
    placed, dropped = region_fill(layer)
    print(f"{name:10s} region fill: {dropped} pieces dropped by the rule checks")
    report.append((name, placed))

# ----------------------------------------------------------------------
# TopMetal1
# ----------------------------------------------------------------------

# 5 x 10 um boxes 3.05 um apart, 3 um from drawn TopMetal1, over the
# keep-out too, which the chip allows on TopMetal1
drawn = shapes(126, 0) + shapes(126, 2)
placed = place(126, candidates(5.0, 10.0, 8.05, 13.05), drawn + shapes(126, 23), 3.0)
report.append(("TopMetal1", placed))

# ----------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------

# Front-end fill goes only where no cell or SRAM stands and outside the
# keep-out, and clear of n-wells. Blocks of 20 um alternate between Activ
# squares and GatPoly bars, so that GatPoly keeps 1.1 um from all Activ.
front_blocked = cells + macros + keepout + shapes(31, 0).sized(um(1.0), um(1.0), 2) + transistor_marker
activ_blocks = lambda i, j: (int(i * 5.0 // 20) + int(j * 5.0 // 20)) % 2 == 0
activ_boxes = candidates(3.4, 3.4, 5.0, 5.0, 0.8, 0.8, activ_blocks)
obstacles = front_blocked + shapes(1, 0) + shapes(5, 0).sized(um(0.68), um(0.68), 2) + shapes(6, 0).sized(um(0.68), um(0.68), 2)

# The SRAMs' own shapes are not read. Their n-well reaches the outline and
# their contacts lie 0.32 um inside it, so Activ fill keeps 1.1 um from the
# outline (AFil.c, AFil.d). GatPoly fill keeps that much from every outline.
obstacles += macros.sized(um(0.68), um(0.68), 2)
report.append(("Activ", place(1, activ_boxes, obstacles + shapes(1, 23), 0.42)))

poly_blocks = lambda i, j: (int(i * 10.0 // 20) + int(j * 2.5 // 20)) % 2 == 1
poly_boxes = candidates(5.0, 1.4, 10.0, 2.5, 2.5, 0.55, poly_blocks)
obstacles = front_blocked + shapes(1, 0) + shapes(1, 22) + shapes(5, 0) + shapes(6, 0) + shapes(5, 23)
report.append(("GatPoly", place(5, poly_boxes, obstacles, 1.1)))

layout.write(filled)
for name, placed in report:
    print(f"{name:10s} {placed:8d} fill shapes")
