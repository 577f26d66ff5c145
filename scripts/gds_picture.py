# Floorplan picture from the top GDS

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the same layout's DEF, for the instance names")
parser.add_argument("--lef", nargs="+", required=True, help="the SRAM abstracts, which the GDS holds as empty cells")
parser.add_argument("--partition", default="lfe_partition")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("--mark", action="append", default=[], help="a pattern of top instances to mark, such as ECO cells")
parser.add_argument("--mark-out", help="a second PNG, of the marked cells' surroundings")
args = parser.parse_args()

for path in [args.gds, args.def_file] + args.lef:
    if not os.path.isfile(path):
        print(f"MISS picture: no file {path}")
        sys.exit(1)

# Read the SRAM sizes
sram_size = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sram_size[macro] = (float(words[1]), float(words[3]))
print(f"picture: SRAM sizes {sram_size}")

# Read the partition instance names and origins, and the places of the cells to mark
partition_names = {}
marked = []
units = 1000
pattern = re.compile(rf"^\s*-\s+(\S+)\s+{args.partition}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placed_cell = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match:
            partition_names[(round(int(match[2]) / units, 3), round(int(match[3]) / units, 3))] = match[1]
        match = placed_cell.match(line) if args.mark else None
        if match and any(fnmatch.fnmatchcase(match[1].replace("\\", ""), mark) for mark in args.mark):
            marked.append((int(match[2]) / units, int(match[3]) / units))
        if line.startswith("END COMPONENTS"):
            break
print(f"picture: {len(partition_names)} partitions in the DEF, {len(marked)} cells to mark")
if args.mark and not marked:
    print(f"MISS picture: no cell of the DEF matches {args.mark}")
    sys.exit(1)

# Load the GDS
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
boundary = layout.find_layer(235, 0)
if boundary is None or top.shapes(boundary).is_empty():
    print(f"MISS picture: {args.gds} has no outline on 235/0")
    sys.exit(1)
print(f"picture: read {args.gds}, top cell {top.name}")


# Collect one level's standard cells and SRAMs
# Fillers and tap cells fill every row, so only the logic cells show where the level's cells sit.
def level_shapes(cell):
    cells = db.Region()
    srams = db.Region()
    for inst in cell.each_inst():
        name = inst.cell.name
        if name in sram_size:
            width, height = sram_size[name]
            box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
            srams.insert(box.to_itype(layout.dbu))
        elif "_ASAP7_" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            cells.insert(inst.bbox())
    return cells.merged(), srams


partition_cell = layout.cell(args.partition)
if partition_cell is None:
    print(f"MISS picture: no cell {args.partition} in {args.gds}")
    sys.exit(1)
partition_box = db.Region(partition_cell.shapes(boundary)).bbox()
partition_cells, partition_srams = level_shapes(partition_cell)
top_cells, top_srams = level_shapes(top)
print(f"picture: {partition_srams.count()} SRAMs in a partition, {top_srams.count()} at the top")

# Place the partitions and their contents
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
names = ["die", "top_cells", "partition", "partition_cells", "partition_srams", "top_srams", "labels", "outline", "marked"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(names, 1)}
outline = db.Region(top.shapes(boundary))
canvas.shapes(layers["die"]).insert(outline)
canvas.shapes(layers["outline"]).insert(outline)
canvas.shapes(layers["top_cells"]).insert(top_cells)
canvas.shapes(layers["top_srams"]).insert(top_srams)
for x, y in marked:
    canvas.shapes(layers["marked"]).insert(db.DBox(x - 1.0, y - 1.0, x + 1.5, y + 1.5))
label_size = partition_box.height() * layout.dbu * 0.22
for inst in top.each_inst():
    if inst.cell.name != args.partition:
        continue
    placed = partition_box.transformed(inst.trans)
    canvas.shapes(layers["partition"]).insert(placed)
    canvas.shapes(layers["partition_cells"]).insert(partition_cells.transformed(inst.trans))
    canvas.shapes(layers["partition_srams"]).insert(partition_srams.transformed(inst.trans))
    name = partition_names.get((round(placed.left * layout.dbu, 3), round(placed.bottom * layout.dbu, 3)))
    if name is None:
        print(f"MISS picture: no {args.partition} in the DEF at {placed.to_dtype(layout.dbu).p1}")
        sys.exit(1)

    # Label the partition in its logic band above the SRAMs
    label = "P" + name.rsplit("_", 1)[-1]
    text = db.TextGenerator.default_generator().text(label, layout.dbu, label_size)
    band = placed.top - (placed.top - partition_srams.transformed(inst.trans).bbox().top) // 2
    text.move(placed.center().x - text.bbox().center().x, band - text.bbox().center().y)
    canvas.shapes(layers["labels"]).insert(text)
    print(f"picture: {name} is {label} at {placed.to_dtype(layout.dbu).p1}")

# Set the colours
view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
colours = {"die": ("#e4e4e4", "#e4e4e4", 0), "outline": (None, "#303030", 2), "top_cells": ("#f3c98b", "#f3c98b", 0),
           "partition": ("#dce8f7", "#1f4e8c", 2), "partition_cells": ("#9dbbe3", "#9dbbe3", 0),
           "partition_srams": ("#1f4e8c", "#ffffff", 1), "top_srams": ("#b5561a", "#ffffff", 1),
           "labels": ("#10264a", "#10264a", 0), "marked": ("#d01010", "#d01010", 0)}
view.clear_layers()
for number, name in enumerate(names, 1):
    fill, frame, width = colours[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = int(frame[1:], 16)
    node.width = width
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# Draw the whole die with a small margin
box = canvas.dbbox().enlarged(4, 4)
view.zoom_box(box)
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, box, False)
print(f"picture: {args.out}, {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")

# Draw the marked cells' surroundings
if args.mark_out:
    marks = db.DBox()
    for x, y in marked:
        marks += db.DPoint(x, y)
    box = marks.enlarged(max(10.0, marks.width() * 0.3), max(10.0, marks.height() * 0.3))
    height = round(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(args.mark_out, args.width, height, 0, 2, 0, box, False)
    print(f"picture: {args.mark_out}, {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um around "
          f"{len(marked)} marked cells")
