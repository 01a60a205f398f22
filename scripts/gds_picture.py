import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()

# only the routing layers and the outlines, because fill and the cells' inner layers hide the wiring
shown = {int(layer) for layer in os.environ["PICTURE_SHOWN"].split()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1400, 1250)
