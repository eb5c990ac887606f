#!/usr/bin/env python3
# ======================================================================
# check_fill.py
# Kit DRC of the fill at macro and die edges
# ======================================================================

# python3 scripts/check_fill.py --gds FILLED.gds --areas AREAS.txt --out DIR
#
# Windows are cut round every SRAM's corners and edge midpoints, the die's
# and the keep-out's. Each window is checked twice with the kit's full deck
# (run_drc.py, main and extra rules, density aside): once with the drawn
# shapes alone and once with the fill shapes that lie wholly inside it.
# A marker of the filled run that the drawn run lacks is a fault of the
# fill. Comparing the two runs keeps the cut lines' own markers out.

import argparse
import collections
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FILL_DATATYPE = 22
WINDOW = 30.0
SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--areas", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def fail(message):
    print(f"FILL-DRC FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Layout and window centres
# ----------------------------------------------------------------------

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu

boxes = {}
with open(arguments.areas) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {arguments.areas}: {line.strip()}")
        boxes[fields[0]] = db.DBox(*[float(value) for value in fields[1:]])
if "die" not in boxes:
    fail(f"no die box in {arguments.areas}")


def outline_points(box):
    xs = (box.left, box.center().x, box.right)
    ys = (box.bottom, box.center().y, box.top)
    return [(x, y) for x in xs for y in ys if (x, y) != (box.center().x, box.center().y)]


macro_boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13")]
centres = []
for box in macro_boxes + list(boxes.values()):
    centres += outline_points(box)

fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE]
fill_count = sum(top.shapes(index).size() for index in fill_layers)
print(f"{len(macro_boxes)} SRAMs, {fill_count} fill shapes in {len(fill_layers)} layers")
if not macro_boxes or not fill_count:
    fail("the layout holds no SRAM or no fill")

# Overlapping windows are joined into their bounding box
windows = db.Region()
for x, y in centres:
    windows.insert(db.DBox(x - WINDOW / 2, y - WINDOW / 2, x + WINDOW / 2, y + WINDOW / 2).to_itype(dbu))
while True:
    joined = db.Region([polygon.bbox() for polygon in windows.merged().each()])
    if joined.count() == windows.count():
        break
    windows = joined
windows = sorted(windows.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))

# ----------------------------------------------------------------------
# Drawn and filled cuts
# ----------------------------------------------------------------------

drawn_top = layout.create_cell("CHECK_DRAWN")
filled_top = layout.create_cell("CHECK_FILLED")
area = 0.0
for number, polygon in enumerate(windows):
    box = polygon.bbox()
    area += box.width() * box.height() * dbu * dbu
    cut = layout.cell(layout.clip(top.cell_index(), box))
    for index in fill_layers:
        cut.shapes(index).clear()
    fill = layout.create_cell(f"CHECK_FILL_{number}")
    for index in fill_layers:
        for shape in top.shapes(index).each_overlapping(box):
            if shape.bbox().inside(box):
                fill.shapes(index).insert(shape)
    drawn_top.insert(db.CellInstArray(cut.cell_index(), db.Trans()))
    filled_top.insert(db.CellInstArray(cut.cell_index(), db.Trans()))
    filled_top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
print(f"{len(windows)} windows, {area:.0f} um2")

os.makedirs(arguments.out, exist_ok=True)
cuts = {}
for cell in (drawn_top, filled_top):
    path = os.path.join(arguments.out, f"{cell.name.lower()}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    cuts[cell.name] = path

# ----------------------------------------------------------------------
# Kit deck on both cuts
# ----------------------------------------------------------------------

deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
if not os.path.isfile(deck):
    fail(f"no kit deck at {deck}")

runs = {}
for name, path in cuts.items():
    run_dir = os.path.join(arguments.out, name.lower())
    shutil.rmtree(run_dir, ignore_errors=True)
    command = [sys.executable, deck, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
               "--run_mode=flat", "--no_density", f"--mp={arguments.jobs}"]
    log = open(run_dir + ".log", "w")
    runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), run_dir)

# The deck exits with 1 when it finds markers, so a run counts as done only
# when its log shows both rule sets completed
markers = {}
for name, (process, run_dir) in runs.items():
    process.wait()
    with open(run_dir + ".log") as handle:
        text = handle.read()
    if process.returncode not in (0, 1) or "Total DRC Run time" not in text:
        fail(f"the kit deck did not complete on {name}, exit {process.returncode} (log {run_dir}.log)")
    if "DRC run for maximum ruleSet completed" not in text:
        fail(f"the kit deck's extra rules did not run on {name} (log {run_dir}.log)")
    databases = sorted(entry for entry in os.listdir(run_dir) if entry.endswith(".lyrdb"))
    if not databases:
        fail(f"no rule database in {run_dir}")
    found = collections.Counter()
    for entry in databases:
        tree = ElementTree.parse(os.path.join(run_dir, entry))
        for item in tree.getroot().iter("item"):
            category = item.findtext("category", "").strip("'")
            values = tuple(value.text or "" for value in item.iter("value"))
            found[(category, values)] += 1
    markers[name] = found
    print(f"{name}: {sum(found.values())} markers in {', '.join(databases)}")

# ----------------------------------------------------------------------
# Markers that the fill adds
# ----------------------------------------------------------------------

added = markers["CHECK_FILLED"] - markers["CHECK_DRAWN"]
if not added:
    print(f"FILL-DRC PASS no marker from the fill in {len(windows)} windows")
    sys.exit(0)

by_rule = collections.defaultdict(list)
for (category, values), count in added.items():
    by_rule[category] += [values] * count
for rule in sorted(by_rule):
    print(f"{rule}: {len(by_rule[rule])} markers")
    for values in by_rule[rule][:SHOWN]:
        print(f"    {' '.join(values)}")
fail(f"{sum(added.values())} markers from the fill, rules {' '.join(sorted(by_rule))}")
