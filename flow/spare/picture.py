# Picture of the spare cells over the standard cells and macros, drawn from a DEF with KLayout:
# cells in grey, macros in blue, spare cells in red (drawn 1 um larger so that they show), the ones
# that revision 1 uses in yellow, and each cluster's reach as a circle.
# klayout -zz -rd def=... -rd lefs="..." -rd plan=... -rd used=... -rd out=... -r flow/spare/picture.py
import math
import re

import pya

def_path = globals()["def"]
lef_paths = lefs.split()
used_path = globals().get("used", "")

sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))

used = set()
if used_path:
    with open(used_path) as handle:
        used = {line.split()[0] for line in handle if line.strip().startswith("spare_")}

units = 1000
die = None
cells = []
with open(def_path) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                cells.append((fields[1], fields[2], int(place.group(1)), int(place.group(2)), place.group(3)))
if die is None or not cells:
    raise SystemExit(f"picture: no die or no placed cells in {def_path}")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dme")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["cell", "macro", "spare", "used", "reach", "die"], 1)}
top.shapes(layers["die"]).insert(pya.Box(die[0], die[1], die[2], die[3]))
grow = units
for name, master, x, y, orient in cells:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if name.startswith("spare_"):
        top.shapes(layers["used" if name in used else "spare"]).insert(box.enlarged(grow, grow))
    elif master.startswith("fakeram"):
        top.shapes(layers["macro"]).insert(box)
    else:
        top.shapes(layers["cell"]).insert(box)

with open(plan) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        x, y = float(fields[1]) * units, float(fields[2]) * units
        radius = float(reach) * units
        points = [pya.Point(round(x + radius * math.cos(step * math.pi / 32)), round(y + radius * math.sin(step * math.pi / 32)))
                  for step in range(64)]
        top.shapes(layers["reach"]).insert(pya.Path(points + points[:1], round(0.3 * units)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colors = {"cell": 0x707070, "macro": 0x3050c0, "spare": 0xff3030, "used": 0xffe020, "reach": 0x30c030, "die": 0xffffff}
for name, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 0 if name in ("cell", "spare", "used") else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
height = 1400
width = round(height * (die[2] - die[0]) / (die[3] - die[1]))
view.save_image(out, width, height)
print(f"picture: {out}, {sum(1 for cell in cells if cell[0].startswith('spare_'))} spare cells")
