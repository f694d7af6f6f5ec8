import os

import pya

layers = {
    "logic": 1,
    "register": 2,
    "buffer": 3,
    "clock": 4,
    "macro": 5,
    "blockage": 6,
    "core": 7,
    "die": 8,
    "legend": 9,
    "sink": 10,
    "gate": 11,
    "trunk": 12,
    "controller": 13,
    "wire": 14,
    "eco": 15,
    "spare_r": 16,
    "spare_c": 17,
    "spare_b": 18,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
indexes = {kind: layout.layer(number, 0) for kind, number in layers.items()}

# In a picture of an ECO, its cells are the ones drawn large
with open(boxes) as lines:
    kinds = {line.split()[0] for line in lines}
eco_picture = "eco" in kinds
spare_picture = any(kind.startswith("spare_") for kind in kinds)

die = None
with open(boxes) as lines:
    for line in lines:
        kind, *coordinates = line.split()
        if kind == "wire":
            x0, y0, x1, y1 = map(float, coordinates)
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.25)
            top.shapes(indexes[kind]).insert(path)
            continue
        box = pya.DBox(*map(float, coordinates))
        # Clock cells are a few sites wide, so they are drawn at 1.6 um at least
        if kind in ("trunk", "clock", "gate", "controller") and not eco_picture and not spare_picture:
            box = box.enlarged(max(0.0, 0.8 - box.width() / 2), max(0.0, 0.8 - box.height() / 2))
        # An ECO's cells are drawn at 2.4 um, so that each one shows at this scale
        if kind == "eco":
            box = box.enlarged(max(0.0, 1.2 - box.width() / 2), max(0.0, 1.2 - box.height() / 2))
        if kind.startswith("spare_"):
            box = box.enlarged(max(0.0, 0.8 - box.width() / 2), max(0.0, 0.8 - box.height() / 2))
        if kind == "die":
            die = box
        top.shapes(indexes[kind]).insert(box)

# LEGEND
# One row under the die, a swatch and a label for each cell class
x = die.left
y = die.bottom - 0.06 * die.height()
swatch = 0.02 * die.height()
clock_picture = any(not top.shapes(indexes[kind]).is_empty() for kind in ["trunk", "gate", "controller"])
legend = ["sink", "controller", "trunk", "clock", "gate"] if clock_picture else ["logic", "register", "buffer", "clock", "macro"]
labels = {}
step = 0.13
if eco_picture:
    legend = ["logic", "register", "buffer", "clock", "macro", "eco"]
# A metal-only ECO shows the spares that it used and its nets
if eco_picture and "wire" in kinds:
    legend = ["logic", "register", "macro", "eco", "wire"]
    labels = {"eco": "spares used", "wire": "new connections"}
    step = 0.15
if spare_picture:
    legend = ["macro", "spare_r", "spare_c", "spare_b"]
    labels = {"spare_r": "APB spares", "spare_c": "control spares", "spare_b": "base spares"}
    step = 0.19
for kind in legend:
    top.shapes(indexes[kind]).insert(pya.DBox(x, y - swatch, x + 2 * swatch, y + swatch))
    top.shapes(indexes["legend"]).insert(pya.DText(labels.get(kind, kind), x + 3 * swatch, y - swatch))
    x += step * die.width()
stage = os.path.splitext(os.path.basename(image))[0]
top.shapes(indexes["legend"]).insert(pya.DText(stage, die.right - 0.15 * die.width(), y - swatch))

# IMAGE
# About 800 pixels wide, height after the die's aspect ratio
width = 800
height = int(width * 1.1 * die.height() / die.width()) + 16
view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(0.04 * die.height()))
view.set_config("text-color", "#000000")
view.max_hier_levels = 1
view.zoom_box(pya.DBox(die.left - 1.0, die.bottom - 0.1 * die.height(), die.right + 1.0, die.top + 1.0))
view.save_image(image, width, height)
