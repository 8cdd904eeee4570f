import re
import sys

import klayout.db as db

gds_path, def_path = sys.argv[1:3]
with open(def_path) as file:
    text = file.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
ports = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# instances of cells and of the router's via cells
cells = 0
vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    count = instance.size() if instance.is_regular_array() else 1
    if name.startswith("VIA"):
        for layer in instance.cell.layout().layer_indexes():
            if not instance.cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                vias[info.layer] = vias.get(info.layer, 0) + count
    else:
        cells += count

# cut layers 19, 29, 49 and 66 are Via1 to Via4; labels of datatype 25 name the pins
labels = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(layer).each() if shape.is_text())
for layer in (19, 29, 49, 66):
    vias.setdefault(layer, 0)

faults = []
if cells != components:
    faults.append(f"{cells} cell instances in the GDS, {components} components in the DEF")
if labels < ports:
    faults.append(f"{labels} pin labels in the GDS, {ports} pins in the DEF")
faults.extend(f"no vias on GDS layer {layer}" for layer in (19, 29, 49, 66) if vias[layer] == 0)
print(f"GDS: {cells} cell instances ({components} in the DEF), {labels} pin labels ({ports} pins), "
      + ", ".join(f"{vias[layer]} vias on layer {layer}" for layer in (19, 29, 49, 66)))
for fault in faults:
    print(f"GDS fault: {fault}")
sys.exit(1 if faults else 0)
