import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, keepout, picture = sys.argv[1:4]
left, bottom, right, top = (float(value) for value in os.environ["PICTURE_WINDOW"].split())
width = int(os.environ.get("PICTURE_WIDTH", "560"))

view = lay.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
cell = view.cellview(index).cell

# the kept-clear wires of Metal2 and Metal3 as outlines on a layer of their own
marker = layout.layer(1000, 0)
with open(keepout) as file:
    for line in file:
        name, *box = line.split()
        if name in ("Metal2", "Metal3"):
            cell.shapes(marker).insert(db.Box(*(int(value) for value in box)))

# fill of Metal2 and Metal3, their other wires as outlines, the kept-clear wires in black
view.clear_layers()
for source, colour, dither in [("10/0", 0xa0b4ff, 1), ("30/0", 0xffa0a0, 1), ("10/22", 0x3060ff, 0),
                               ("30/22", 0xe03030, 0), ("1000/0", 0x000000, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(left, bottom, right, top))
view.save_image(picture, width, int(width * (top - bottom) / (right - left)))

limit = int(os.environ.get("PICTURE_LIMIT", "300000"))
if not os.path.exists(picture) or os.path.getsize(picture) > limit:
    sys.exit(f"{picture} is missing or over {limit} bytes")
