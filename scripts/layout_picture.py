#!/usr/bin/env python3
# Picture of a routed GDS: the routing layers and the top metals, for the run records
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1:3]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# GDS layer, colour, fill pattern (0 solid, 1 hollow), bottom first
STYLE = [
    ("Metal2", (10, 0), 0x6fa8dc, 0),
    ("Metal3", (30, 0), 0x93c47d, 0),
    ("Metal4", (50, 0), 0xf6b26b, 0),
    ("Metal5", (67, 0), 0xd9a600, 0),
    ("TopMetal1", (126, 0), 0xb04040, 1),
    ("TopMetal2", (134, 0), 0x7f3f9f, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
present = {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}
view.clear_layers()
drawn = 0
for name, (layer, datatype), colour, pattern in STYLE:
    if (layer, datatype) not in present:
        continue
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
    drawn += 1
if drawn == 0:
    sys.exit(f"layout_picture: {gds_file} has none of the routing layers")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, size, size)
print(f"wrote {image_file} ({os.path.getsize(image_file)} bytes, {drawn} layers)")
