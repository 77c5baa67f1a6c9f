"""Draws the boxes that picture.tcl wrote as a PNG.

Usage: picture.py BOXES PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# drawing order and colour of each kind
kinds = {
    "die": "#000000",
    "strap": "#e0e0e0",
    "cell": "#9ccc65",
    "buffer": "#ffa726",
    "flop": "#1e88e5",
    "macro": "#757575",
    "m4": "#8e24aa",
    "m5": "#00838f",
    "m6": "#8e24aa",
    "m7": "#00838f",
    "pin": "#d32f2f",
}
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *values = line.split()
        box = db.DBox(*(float(value) for value in values))
        if kind == "die":
            die = box
            canvas.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                         db.DPoint(box.left, box.top), box.p1], 0.3))
            continue
        if kind == "pin":
            box = box.enlarged(0.1, 0.5)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = canvas
view.clear_layers()
for index, (kind, color) in enumerate(kinds.items()):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(2, 2))
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
view.save_image(png_path, width, int(width * die.height() / die.width()))
print("picture.py: wrote " + png_path)
