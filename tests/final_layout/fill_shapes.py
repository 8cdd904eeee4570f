import sys

import klayout.db as db

gds, output = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# fill.py writes every layer's fill on datatype 22
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

with open(output, "w") as file:
    for name, number in layers.items():
        index = layout.find_layer(number, 22)
        if index is None:
            sys.exit(f"{gds} holds no {name} fill")
        boxes = db.Region(top.begin_shapes_rec(index)).merged().decompose_trapezoids_to_region()
        count = 0
        for polygon in boxes.each():
            if not polygon.is_box():
                sys.exit(f"{name} fill does not split into rectangles")
            box = polygon.bbox()
            file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
        if count == 0:
            sys.exit(f"{gds} holds no {name} fill")
        print(f"{name:9s} {count} fill rectangles")
