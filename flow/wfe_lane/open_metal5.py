#!/usr/bin/env python3
# Metal5 obstruction of the partition's abstract from its real shapes
# The partition routes signals on Metal1 to Metal4 and uses Metal5 only for its power stripes and the via pads
# under its TopMetal1 straps. write_abstract_lef blocks every layer that the partition uses over its whole
# area, which leaves the top no Metal5 across the quad. This replaces the Metal5 obstruction with the merged
# Metal5 shapes of the partition's GDS, so the top can route Metal5 between them.
import sys

import klayout.db as db

lef_file, gds_file = sys.argv[1:3]
METAL5 = (67, 0)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
layer = layout.find_layer(*METAL5)
if layer is None:
    sys.exit(f"open_metal5: {gds_file} has no Metal5")
shapes = db.Region(top.begin_shapes_rec(layer))
shapes.merge()
rectangles = shapes.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
if rectangles.is_empty():
    sys.exit(f"open_metal5: {gds_file} has no Metal5 shape")
unit = layout.dbu
lines = []
for polygon in rectangles.each():
    box = polygon.bbox()
    if polygon.num_points() != 4 or polygon.area() != box.area():
        sys.exit(f"open_metal5: Metal5 shape {polygon} is not a rectangle")
    lines.append(f"     RECT  {box.left * unit:.3f} {box.bottom * unit:.3f} {box.right * unit:.3f} {box.top * unit:.3f} ;\n")

# The OBS block's Metal5 entry: its LAYER line and the RECT lines that follow
with open(lef_file) as source:
    text = source.readlines()
start = None
for index, line in enumerate(text):
    if line.strip() == "OBS":
        start = index
if start is None:
    sys.exit(f"open_metal5: {lef_file} has no OBS block")
layer_line = None
for index in range(start, len(text)):
    if text[index].split()[:2] == ["LAYER", "Metal5"]:
        layer_line = index
        break
    if text[index].strip() == "END":
        break
if layer_line is None:
    sys.exit(f"open_metal5: {lef_file} has no Metal5 obstruction")
end = layer_line + 1
while end < len(text) and text[end].split()[:1] == ["RECT"]:
    end += 1
text[layer_line + 1:end] = lines

with open(lef_file, "w") as target:
    target.writelines(text)
print(f"open_metal5: Metal5 obstruction of {lef_file} is now {len(lines)} rectangles "
      f"({shapes.area() * unit * unit:.0f} um2)")
