import os
import pya

colours = {"die": 0x2f3640, "keepout": 0xe84118, "cell": 0x9aa5b1, "flop": 0x0097e6, "macro": 0x8c7ae6,
           "pin": 0x192a56, "strap": 0x44bd32}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for number, kind in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind in ("cell", "flop", "pin") else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 1100)
