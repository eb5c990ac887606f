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


def place_region(layer, boxes_region, obstacles, spacing):
    boxes_region.merged_semantics = False
    grown = boxes_region.sized(um(spacing), um(spacing), 2)
    grown.merged_semantics = False
    kept = grown.not_interacting(obstacles)
    kept.merged_semantics = False
    kept = kept.sized(-um(spacing), -um(spacing), 2)
    top.shapes(layout.layer(layer, 22)).insert(kept)
    return kept


def place(layer, boxes_region, obstacles, spacing):
    return place_region(layer, boxes_region, obstacles, spacing).count()


report = []

# ----------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------

# 4 um squares 1 um apart, then 1 um squares 0.42 um apart in what is left.
# With 2 um between all squares, groute_49 routed and filled read Metal2,
# Metal3 and Metal5 at 26.89%, 31.54% and 33.15% against 35%; with these
# steps 31.03%, 34.19% and 46.98% (runs/droute_1.rst, Section 7). Each keeps
# 0.42 um from drawn metal and pins and 1 um from transistor markers. The
# monitor's keep-out gets no fill below TopMetal1, and the SRAMs get none
# below Metal5, since their own layout sets their density there.
#
# On Metal2 and Metal3, which stayed under 35% with one grid of 1 um
# squares, three more grids of 1 um squares, shifted by half a step in x, y
# and both, take the gaps that the first grid's alignment missed; each keeps
# 0.42 um from all squares placed before it (M2Fil.b, M3Fil.b).
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
for name, layer in metals:
    drawn = shapes(layer, 0) + shapes(layer, 2)
    blocked = keepout + shapes(layer, 23) + transistor_marker.sized(um(0.58), um(0.58), 2)
    if layer != 67:
        blocked += macros
    large = place_region(layer, candidates(4.0, 4.0, 5.0, 5.0), drawn + blocked, 0.42)
    placed = large.count()
    obstacles = drawn + blocked + large.sized(um(1.58), um(1.58), 2)
    offsets = [(0.21, 0.21)]
    if layer in (10, 30):
        offsets += [(0.92, 0.21), (0.21, 0.92), (0.92, 0.92)]
    for offset_x, offset_y in offsets:
        small = place_region(layer, candidates(1.0, 1.0, 1.42, 1.42, offset_x, offset_y), obstacles, 0.42)
        placed += small.count()
        obstacles += small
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
report.append(("Activ", place(1, activ_boxes, obstacles + shapes(1, 23), 0.42)))

poly_blocks = lambda i, j: (int(i * 10.0 // 20) + int(j * 2.5 // 20)) % 2 == 1
poly_boxes = candidates(5.0, 1.4, 10.0, 2.5, 2.5, 0.55, poly_blocks)
obstacles = front_blocked + shapes(1, 0) + shapes(1, 22) + shapes(5, 0) + shapes(6, 0) + shapes(5, 23)
report.append(("GatPoly", place(5, poly_boxes, obstacles, 1.1)))

layout.write(filled)
for name, placed in report:
    print(f"{name:10s} {placed:8d} fill shapes")
