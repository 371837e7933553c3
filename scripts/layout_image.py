import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, image = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# master sizes from the LEFs
sizes = {}
for name in ["fakeregfile_128x64.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]:
    text = open(f"{platform}/lef/{name}").read()
    for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[master] = (float(width), float(height))

text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("rce")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["outline", "cell", "tap", "buffer", "macro", "pin"])}

# die outline
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
top.shapes(layers["outline"]).insert(db.Polygon(points) if len(points) > 2 else db.Box(*points))

# placed instances, drawn by kind
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
for name, master, x, y, orientation in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("fakeregfile") else "tap" if master.startswith("TAPCELL") else \
        "buffer" if re.match(r"(BUF|HB)", master) else "cell"
    top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

# signal pins
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
for pin in re.split(r"\n\s*- ", pins)[1:]:
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", pin)
    if re.search(r"\+ USE (POWER|GROUND)", pin) or not placed:
        continue
    x, y, size = int(placed[1]), int(placed[2]), 1500
    top.shapes(layers["pin"]).insert(db.Box(x - size, y - size, x + size, y + size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "rce"
colours = {"outline": "#000000", "cell": "#9aa7b8", "tap": "#c8c8c8", "buffer": "#e08a2c", "macro": "#1f4e99", "pin": "#c0392b"}
for kind, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = node.frame_color = int(colours[kind][1:], 16)
    node.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)
